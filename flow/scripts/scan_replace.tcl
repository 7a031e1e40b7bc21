# every functional flop becomes a scan flop now, ahead of placement, so that
# placed timing carries the scan mux
set block [ord::get_db_block]

# flops that must stay off the chains (the OCCs' own) are kept as they are
set kept {}
if {[info exists ::env(NBIS_SCAN_EXCLUDE)]} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(NBIS_SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
        break
      }
    }
  }
}

set_dft_config -max_length 1000 -clock_mixing no_mix
scan_replace
report_dft_config
foreach inst $kept {
  $inst setDoNotTouch 0
}
puts "instances kept off the chains: [llength $kept]"

# Until the chains are stitched, each scan flop takes scan_en and shifts its
# own output. That loads scan_en and the scan mux as a stitched chain will, and
# leaves no open scan pin for the timer to report as unconstrained.
set scan_enable [[$block findBTerm scan_en] getNet]
set held 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  set scd [$inst findITerm SCD]
  if {$sce eq "NULL" || $scd eq "NULL" || ![string match *df* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$sce getNet] eq "NULL"} {
    $sce connect $scan_enable
  }
  if {[$scd getNet] eq "NULL"} {
    foreach output {Q Q_N} {
      set pin [$inst findITerm $output]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        $scd connect [$pin getNet]
        incr held
        break
      }
    }
  }
}
puts "scan flops holding their own output until stitching: $held"

# scan_replace leaves the timing exceptions that named the replaced flops with
# no objects, and write_sdc would then write "-from" with nothing after it
# (STA-0560 on reading). The floorplan therefore passes on the synthesis SDC,
# whose names the scan flops keep.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
  puts "copied 1_synth.sdc to [file tail $output_file]"
}
