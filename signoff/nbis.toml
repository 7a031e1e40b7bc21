include = ["signoff/nbis.limits.toml", "signoff/nbis-partitions-$partitions.toml"]
design = "designs/nbis.json"

# the partitions' views: "built" names the abstracts and GDS of their own runs, "rtl" leaves them as
# their RTL's ports for an early run before they are placed
[vars]
partitions = "built"

[files]
synth = "build/flow/nbis/results/sky130hd/nbis/base/1_2_yosys.v"
odb = "build/flow/nbis/results/sky130hd/nbis/base/6_final.odb"
gds = "build/flow/nbis/results/sky130hd/nbis/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbis/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbis/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nbis/capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# scan ports outside shift, 40% of the clock of their chain's tree as in capture
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of transition, which no kit cell drives; they are held to the constraints' 0.75 ns, near the 0.5 ns that the view gives its other inputs"

# crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer in its own domain and one in every domain it shares a crossing with"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that the pins drive the flops directly, and the tester changes them only while no clock pulses"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo/write_gray[*"]
to = ["u_sample_fifo/g_pointer_sync*u_write_sync/stage1"]
reason = "FIFO write pointer, Gray coded, into the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo/read_gray[*"]
to = ["u_sample_fifo/g_pointer_sync*u_read_sync/stage1"]
reason = "FIFO read pointer, Gray coded, into the adc side"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo/overflow_toggle"]
to = ["u_sample_fifo/u_overflow_sync/stage1"]
reason = "FIFO overflow, a toggle read as an edge on the core side"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo/storage*"]
to = ["u_sample_fifo/smp_data*", "u_sample_fifo/smp_flag"]
reason = "FIFO words, read only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings/request"]
to = ["u_settings/u_request_sync/stage1"]
reason = "settings request, a four-phase level into the adc side"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings/acknowledge"]
to = ["u_settings/u_acknowledge_sync/stage1"]
reason = "settings acknowledge, a four-phase level into the core side"

[[crossing]]
scheme = "qualified"
from = ["u_settings/held_threshold*", "u_settings/held_guard*"]
to = ["u_settings/adc_threshold*", "u_settings/adc_guard*"]
reason = "impulse threshold and guard, held from the request until the acknowledge and loaded after the request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port/request"]
to = ["u_register_file/u_request_sync/stage1"]
reason = "register port request, a four-phase level into the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file/answer"]
to = ["u_register_port/u_answer_sync/stage1"]
reason = "register port answer, a four-phase level into the reg side"

[[crossing]]
scheme = "qualified"
from = ["u_register_port/request_write", "u_register_port/request_address*", "u_register_port/request_data*"]
to = ["u_register_file/cfg_we", "u_register_file/address*", "u_register_file/cfg_wdata*"]
reason = "write flag, address and data, held while the request is high and taken after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file/answer_data*"]
to = ["u_register_port/reg_rdata*"]
reason = "read data, held while the answer is high and taken after the answer synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches chains 11 to 14 after placement, and scan_en low keeps every scan mux on its functional input"

# supply ring feeds at both ends of every met5 strap, on the core's west and east edges. the straps stand at the same
# die coordinates on every level: VGND at y = 13.6 + 27.2 k and VPWR at y = 27.2 k
[power]
sources.VPWR = [
  ["met5", 10.92, 27.20], ["met5", 2559.32, 27.20],
  ["met5", 10.92, 54.40], ["met5", 2559.32, 54.40],
  ["met5", 10.92, 81.60], ["met5", 2559.32, 81.60],
  ["met5", 10.92, 108.80], ["met5", 2559.32, 108.80],
  ["met5", 10.92, 136.00], ["met5", 2559.32, 136.00],
  ["met5", 10.92, 163.20], ["met5", 2559.32, 163.20],
  ["met5", 10.92, 190.40], ["met5", 2559.32, 190.40],
  ["met5", 10.92, 217.60], ["met5", 2559.32, 217.60],
  ["met5", 10.92, 244.80], ["met5", 2559.32, 244.80],
  ["met5", 10.92, 272.00], ["met5", 2559.32, 272.00],
  ["met5", 10.92, 299.20], ["met5", 2559.32, 299.20],
  ["met5", 10.92, 326.40], ["met5", 2559.32, 326.40],
  ["met5", 10.92, 353.60], ["met5", 2559.32, 353.60],
  ["met5", 10.92, 380.80], ["met5", 2559.32, 380.80],
  ["met5", 10.92, 408.00], ["met5", 2559.32, 408.00],
  ["met5", 10.92, 435.20], ["met5", 2559.32, 435.20],
  ["met5", 10.92, 462.40], ["met5", 2559.32, 462.40],
  ["met5", 10.92, 489.60], ["met5", 2559.32, 489.60],
  ["met5", 10.92, 516.80], ["met5", 2559.32, 516.80],
  ["met5", 10.92, 544.00], ["met5", 2559.32, 544.00],
  ["met5", 10.92, 571.20], ["met5", 2559.32, 571.20],
  ["met5", 10.92, 598.40], ["met5", 2559.32, 598.40],
  ["met5", 10.92, 625.60], ["met5", 2559.32, 625.60],
  ["met5", 10.92, 652.80], ["met5", 2559.32, 652.80],
  ["met5", 10.92, 680.00], ["met5", 2559.32, 680.00],
  ["met5", 10.92, 707.20], ["met5", 2559.32, 707.20],
  ["met5", 10.92, 734.40], ["met5", 2559.32, 734.40],
  ["met5", 10.92, 761.60], ["met5", 2559.32, 761.60],
  ["met5", 10.92, 788.80], ["met5", 2559.32, 788.80],
  ["met5", 10.92, 816.00], ["met5", 2559.32, 816.00],
  ["met5", 10.92, 843.20], ["met5", 2559.32, 843.20],
  ["met5", 10.92, 870.40], ["met5", 2559.32, 870.40],
  ["met5", 10.92, 897.60], ["met5", 2559.32, 897.60],
  ["met5", 10.92, 924.80], ["met5", 2559.32, 924.80],
  ["met5", 10.92, 952.00], ["met5", 2559.32, 952.00],
  ["met5", 10.92, 979.20], ["met5", 2559.32, 979.20],
  ["met5", 10.92, 1006.40], ["met5", 2559.32, 1006.40],
  ["met5", 10.92, 1033.60], ["met5", 2559.32, 1033.60],
  ["met5", 10.92, 1060.80], ["met5", 2559.32, 1060.80],
  ["met5", 10.92, 1088.00], ["met5", 2559.32, 1088.00],
  ["met5", 10.92, 1115.20], ["met5", 2559.32, 1115.20],
  ["met5", 10.92, 1142.40], ["met5", 2559.32, 1142.40],
  ["met5", 10.92, 1169.60], ["met5", 2559.32, 1169.60],
  ["met5", 10.92, 1196.80], ["met5", 2559.32, 1196.80],
  ["met5", 10.92, 1224.00], ["met5", 2559.32, 1224.00],
  ["met5", 10.92, 1251.20], ["met5", 2559.32, 1251.20],
  ["met5", 10.92, 1278.40], ["met5", 2559.32, 1278.40],
  ["met5", 10.92, 1305.60], ["met5", 2559.32, 1305.60],
  ["met5", 10.92, 1332.80], ["met5", 2559.32, 1332.80],
  ["met5", 10.92, 1360.00], ["met5", 2559.32, 1360.00],
  ["met5", 10.92, 1387.20], ["met5", 2559.32, 1387.20],
  ["met5", 10.92, 1414.40], ["met5", 2559.32, 1414.40],
  ["met5", 10.92, 1441.60], ["met5", 2559.32, 1441.60],
  ["met5", 10.92, 1468.80], ["met5", 2559.32, 1468.80],
  ["met5", 10.92, 1496.00], ["met5", 2559.32, 1496.00],
  ["met5", 10.92, 1523.20], ["met5", 2559.32, 1523.20],
  ["met5", 10.92, 1550.40], ["met5", 2559.32, 1550.40],
  ["met5", 10.92, 1577.60], ["met5", 2559.32, 1577.60],
  ["met5", 10.92, 1604.80], ["met5", 2559.32, 1604.80],
  ["met5", 10.92, 1632.00], ["met5", 2559.32, 1632.00],
  ["met5", 10.92, 1659.20], ["met5", 2559.32, 1659.20],
  ["met5", 10.92, 1686.40], ["met5", 2559.32, 1686.40],
  ["met5", 10.92, 1713.60], ["met5", 2559.32, 1713.60],
  ["met5", 10.92, 1740.80], ["met5", 2559.32, 1740.80],
  ["met5", 10.92, 1768.00], ["met5", 2559.32, 1768.00],
  ["met5", 10.92, 1795.20], ["met5", 2559.32, 1795.20],
  ["met5", 10.92, 1822.40], ["met5", 2559.32, 1822.40],
]
sources.VGND = [
  ["met5", 10.92, 13.60], ["met5", 2559.32, 13.60],
  ["met5", 10.92, 40.80], ["met5", 2559.32, 40.80],
  ["met5", 10.92, 68.00], ["met5", 2559.32, 68.00],
  ["met5", 10.92, 95.20], ["met5", 2559.32, 95.20],
  ["met5", 10.92, 122.40], ["met5", 2559.32, 122.40],
  ["met5", 10.92, 149.60], ["met5", 2559.32, 149.60],
  ["met5", 10.92, 176.80], ["met5", 2559.32, 176.80],
  ["met5", 10.92, 204.00], ["met5", 2559.32, 204.00],
  ["met5", 10.92, 231.20], ["met5", 2559.32, 231.20],
  ["met5", 10.92, 258.40], ["met5", 2559.32, 258.40],
  ["met5", 10.92, 285.60], ["met5", 2559.32, 285.60],
  ["met5", 10.92, 312.80], ["met5", 2559.32, 312.80],
  ["met5", 10.92, 340.00], ["met5", 2559.32, 340.00],
  ["met5", 10.92, 367.20], ["met5", 2559.32, 367.20],
  ["met5", 10.92, 394.40], ["met5", 2559.32, 394.40],
  ["met5", 10.92, 421.60], ["met5", 2559.32, 421.60],
  ["met5", 10.92, 448.80], ["met5", 2559.32, 448.80],
  ["met5", 10.92, 476.00], ["met5", 2559.32, 476.00],
  ["met5", 10.92, 503.20], ["met5", 2559.32, 503.20],
  ["met5", 10.92, 530.40], ["met5", 2559.32, 530.40],
  ["met5", 10.92, 557.60], ["met5", 2559.32, 557.60],
  ["met5", 10.92, 584.80], ["met5", 2559.32, 584.80],
  ["met5", 10.92, 612.00], ["met5", 2559.32, 612.00],
  ["met5", 10.92, 639.20], ["met5", 2559.32, 639.20],
  ["met5", 10.92, 666.40], ["met5", 2559.32, 666.40],
  ["met5", 10.92, 693.60], ["met5", 2559.32, 693.60],
  ["met5", 10.92, 720.80], ["met5", 2559.32, 720.80],
  ["met5", 10.92, 748.00], ["met5", 2559.32, 748.00],
  ["met5", 10.92, 775.20], ["met5", 2559.32, 775.20],
  ["met5", 10.92, 802.40], ["met5", 2559.32, 802.40],
  ["met5", 10.92, 829.60], ["met5", 2559.32, 829.60],
  ["met5", 10.92, 856.80], ["met5", 2559.32, 856.80],
  ["met5", 10.92, 884.00], ["met5", 2559.32, 884.00],
  ["met5", 10.92, 911.20], ["met5", 2559.32, 911.20],
  ["met5", 10.92, 938.40], ["met5", 2559.32, 938.40],
  ["met5", 10.92, 965.60], ["met5", 2559.32, 965.60],
  ["met5", 10.92, 992.80], ["met5", 2559.32, 992.80],
  ["met5", 10.92, 1020.00], ["met5", 2559.32, 1020.00],
  ["met5", 10.92, 1047.20], ["met5", 2559.32, 1047.20],
  ["met5", 10.92, 1074.40], ["met5", 2559.32, 1074.40],
  ["met5", 10.92, 1101.60], ["met5", 2559.32, 1101.60],
  ["met5", 10.92, 1128.80], ["met5", 2559.32, 1128.80],
  ["met5", 10.92, 1156.00], ["met5", 2559.32, 1156.00],
  ["met5", 10.92, 1183.20], ["met5", 2559.32, 1183.20],
  ["met5", 10.92, 1210.40], ["met5", 2559.32, 1210.40],
  ["met5", 10.92, 1237.60], ["met5", 2559.32, 1237.60],
  ["met5", 10.92, 1264.80], ["met5", 2559.32, 1264.80],
  ["met5", 10.92, 1292.00], ["met5", 2559.32, 1292.00],
  ["met5", 10.92, 1319.20], ["met5", 2559.32, 1319.20],
  ["met5", 10.92, 1346.40], ["met5", 2559.32, 1346.40],
  ["met5", 10.92, 1373.60], ["met5", 2559.32, 1373.60],
  ["met5", 10.92, 1400.80], ["met5", 2559.32, 1400.80],
  ["met5", 10.92, 1428.00], ["met5", 2559.32, 1428.00],
  ["met5", 10.92, 1455.20], ["met5", 2559.32, 1455.20],
  ["met5", 10.92, 1482.40], ["met5", 2559.32, 1482.40],
  ["met5", 10.92, 1509.60], ["met5", 2559.32, 1509.60],
  ["met5", 10.92, 1536.80], ["met5", 2559.32, 1536.80],
  ["met5", 10.92, 1564.00], ["met5", 2559.32, 1564.00],
  ["met5", 10.92, 1591.20], ["met5", 2559.32, 1591.20],
  ["met5", 10.92, 1618.40], ["met5", 2559.32, 1618.40],
  ["met5", 10.92, 1645.60], ["met5", 2559.32, 1645.60],
  ["met5", 10.92, 1672.80], ["met5", 2559.32, 1672.80],
  ["met5", 10.92, 1700.00], ["met5", 2559.32, 1700.00],
  ["met5", 10.92, 1727.20], ["met5", 2559.32, 1727.20],
  ["met5", 10.92, 1754.40], ["met5", 2559.32, 1754.40],
  ["met5", 10.92, 1781.60], ["met5", 2559.32, 1781.60],
  ["met5", 10.92, 1808.80], ["met5", 2559.32, 1808.80],
]
