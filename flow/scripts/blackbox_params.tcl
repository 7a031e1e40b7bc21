# The partitions stay black boxes in the top's synthesis, and the frontend
# copies their local parameters onto the instances. The netlist reader of
# OpenROAD rejects a parameterized instance (STA-0171), and the partitions
# are never overridden, so the copies are dropped.
foreach type [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$type]
  foreach {- name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$type
  }
}
