include = ["signoff/nbis.limits.toml", "signoff/nbis-partitions-$partitions.toml"]
design = "designs/nbis.json"

# the partitions' views: "built" names the abstracts and GDS of their own runs, "rtl" leaves them as
# their RTL's ports for an early run before they are placed
[vars]
partitions = "built"

[files]
synth = "build/flow/nbis/results/sky130hd/nbis/base/1_2_yosys.v"
odb = "build/flow/nbis/results/sky130hd/nbis/eco/6_final.odb"
gds = "build/flow/nbis/results/sky130hd/nbis/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbis/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbis/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nbis/capture.sdc"]

# the exact-arithmetic runs of the top-level testbench: the detection engine to the bit (full list, limits,
# scale decisions at the guard bound, a core reset in the split) and the cancellers' estimates to the bit
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/platform/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

# supply feeds at the ends of the met5 straps on the west and east edges, written by scripts/power_sources.sh
# from the top's floorplan database. the straps stand at the same die coordinates on every level
[power]
sources.VPWR = [
  ["met5", 0.80, 27.20], ["met5", 2875.12, 27.20], ["met5", 0.80, 54.40], ["met5", 2875.12, 54.40],
  ["met5", 0.80, 81.60], ["met5", 2875.12, 81.60], ["met5", 0.80, 108.80], ["met5", 2875.12, 108.80],
  ["met5", 0.80, 136.00], ["met5", 2875.12, 136.00], ["met5", 0.80, 163.20], ["met5", 2875.12, 163.20],
  ["met5", 0.80, 190.40], ["met5", 2875.12, 190.40], ["met5", 0.80, 217.60], ["met5", 2875.12, 217.60],
  ["met5", 0.80, 244.80], ["met5", 2875.12, 244.80], ["met5", 0.80, 272.00], ["met5", 2875.12, 272.00],
  ["met5", 0.80, 299.20], ["met5", 2875.12, 299.20], ["met5", 0.80, 326.40], ["met5", 2875.12, 326.40],
  ["met5", 0.80, 353.60], ["met5", 2875.12, 353.60], ["met5", 0.80, 380.80], ["met5", 2875.12, 380.80],
  ["met5", 0.80, 408.00], ["met5", 2875.12, 408.00], ["met5", 0.80, 435.20], ["met5", 2875.12, 435.20],
  ["met5", 0.80, 462.40], ["met5", 2875.12, 462.40], ["met5", 0.80, 489.60], ["met5", 2875.12, 489.60],
  ["met5", 0.80, 516.80], ["met5", 2875.12, 516.80], ["met5", 0.80, 544.00], ["met5", 2875.12, 544.00],
  ["met5", 0.80, 571.20], ["met5", 2875.12, 571.20], ["met5", 0.80, 598.40], ["met5", 2875.12, 598.40],
  ["met5", 0.80, 625.60], ["met5", 2875.12, 625.60], ["met5", 0.80, 652.80], ["met5", 2875.12, 652.80],
  ["met5", 0.80, 680.00], ["met5", 2875.12, 680.00], ["met5", 0.80, 707.20], ["met5", 2875.12, 707.20],
  ["met5", 0.80, 734.40], ["met5", 2875.12, 734.40], ["met5", 0.80, 761.60], ["met5", 2875.12, 761.60],
  ["met5", 0.80, 788.80], ["met5", 2875.12, 788.80], ["met5", 0.80, 816.00], ["met5", 2875.12, 816.00],
  ["met5", 0.80, 843.20], ["met5", 2875.12, 843.20], ["met5", 0.80, 870.40], ["met5", 2875.12, 870.40],
  ["met5", 0.80, 897.60], ["met5", 2875.12, 897.60], ["met5", 0.80, 924.80], ["met5", 2875.12, 924.80],
  ["met5", 0.80, 952.00], ["met5", 2875.12, 952.00], ["met5", 0.80, 979.20], ["met5", 2875.12, 979.20],
  ["met5", 0.80, 1006.40], ["met5", 2875.12, 1006.40], ["met5", 0.80, 1033.60], ["met5", 2875.12, 1033.60],
  ["met5", 0.80, 1060.80], ["met5", 2875.12, 1060.80], ["met5", 0.80, 1088.00], ["met5", 2875.12, 1088.00],
  ["met5", 0.80, 1115.20], ["met5", 2875.12, 1115.20], ["met5", 0.80, 1142.40], ["met5", 2875.12, 1142.40],
  ["met5", 0.80, 1169.60], ["met5", 2875.12, 1169.60], ["met5", 0.80, 1196.80], ["met5", 2875.12, 1196.80],
  ["met5", 0.80, 1224.00], ["met5", 2875.12, 1224.00], ["met5", 0.80, 1251.20], ["met5", 2875.12, 1251.20],
  ["met5", 0.80, 1278.40], ["met5", 2875.12, 1278.40], ["met5", 0.80, 1305.60], ["met5", 2875.12, 1305.60],
  ["met5", 0.80, 1332.80], ["met5", 2875.12, 1332.80], ["met5", 0.80, 1360.00], ["met5", 2875.12, 1360.00],
  ["met5", 0.80, 1387.20], ["met5", 2875.12, 1387.20], ["met5", 0.80, 1414.40], ["met5", 2875.12, 1414.40],
  ["met5", 0.80, 1441.60], ["met5", 2875.12, 1441.60], ["met5", 0.80, 1468.80], ["met5", 2875.12, 1468.80],
  ["met5", 0.80, 1496.00], ["met5", 2875.12, 1496.00], ["met5", 0.80, 1523.20], ["met5", 2875.12, 1523.20],
  ["met5", 0.80, 1550.40], ["met5", 2875.12, 1550.40], ["met5", 0.80, 1577.60], ["met5", 2875.12, 1577.60],
  ["met5", 0.80, 1604.80], ["met5", 2875.12, 1604.80], ["met5", 0.80, 1632.00], ["met5", 2875.12, 1632.00],
  ["met5", 0.80, 1659.20], ["met5", 2875.12, 1659.20], ["met5", 0.80, 1686.40], ["met5", 2875.12, 1686.40],
  ["met5", 0.80, 1713.60], ["met5", 2875.12, 1713.60], ["met5", 0.80, 1740.80], ["met5", 2875.12, 1740.80],
  ["met5", 0.80, 1768.00], ["met5", 2875.12, 1768.00], ["met5", 0.80, 1795.20], ["met5", 2875.12, 1795.20],
  ["met5", 0.80, 1822.40], ["met5", 2875.12, 1822.40], ["met5", 0.80, 1849.60], ["met5", 2875.12, 1849.60],
  ["met5", 0.80, 1876.80], ["met5", 2875.12, 1876.80], ["met5", 0.80, 1904.00], ["met5", 2875.12, 1904.00],
  ["met5", 0.80, 1931.20], ["met5", 2875.12, 1931.20], ["met5", 0.80, 1958.40], ["met5", 2875.12, 1958.40],
  ["met5", 0.80, 1985.60], ["met5", 2875.12, 1985.60], ["met5", 0.80, 2012.80], ["met5", 2875.12, 2012.80],
  ["met5", 0.80, 2040.00], ["met5", 2875.12, 2040.00],
]
sources.VGND = [
  ["met5", 0.80, 13.60], ["met5", 2875.12, 13.60], ["met5", 0.80, 40.80], ["met5", 2875.12, 40.80],
  ["met5", 0.80, 68.00], ["met5", 2875.12, 68.00], ["met5", 0.80, 95.20], ["met5", 2875.12, 95.20],
  ["met5", 0.80, 122.40], ["met5", 2875.12, 122.40], ["met5", 0.80, 149.60], ["met5", 2875.12, 149.60],
  ["met5", 0.80, 176.80], ["met5", 2875.12, 176.80], ["met5", 0.80, 204.00], ["met5", 2875.12, 204.00],
  ["met5", 0.80, 231.20], ["met5", 2875.12, 231.20], ["met5", 0.80, 258.40], ["met5", 2875.12, 258.40],
  ["met5", 0.80, 285.60], ["met5", 2875.12, 285.60], ["met5", 0.80, 312.80], ["met5", 2875.12, 312.80],
  ["met5", 0.80, 340.00], ["met5", 2875.12, 340.00], ["met5", 0.80, 367.20], ["met5", 2875.12, 367.20],
  ["met5", 0.80, 394.40], ["met5", 2875.12, 394.40], ["met5", 0.80, 421.60], ["met5", 2875.12, 421.60],
  ["met5", 0.80, 448.80], ["met5", 2875.12, 448.80], ["met5", 0.80, 476.00], ["met5", 2875.12, 476.00],
  ["met5", 0.80, 503.20], ["met5", 2875.12, 503.20], ["met5", 0.80, 530.40], ["met5", 2875.12, 530.40],
  ["met5", 0.80, 557.60], ["met5", 2875.12, 557.60], ["met5", 0.80, 584.80], ["met5", 2875.12, 584.80],
  ["met5", 0.80, 612.00], ["met5", 2875.12, 612.00], ["met5", 0.80, 639.20], ["met5", 2875.12, 639.20],
  ["met5", 0.80, 666.40], ["met5", 2875.12, 666.40], ["met5", 0.80, 693.60], ["met5", 2875.12, 693.60],
  ["met5", 0.80, 720.80], ["met5", 2875.12, 720.80], ["met5", 0.80, 748.00], ["met5", 2875.12, 748.00],
  ["met5", 0.80, 775.20], ["met5", 2875.12, 775.20], ["met5", 0.80, 802.40], ["met5", 2875.12, 802.40],
  ["met5", 0.80, 829.60], ["met5", 2875.12, 829.60], ["met5", 0.80, 856.80], ["met5", 2875.12, 856.80],
  ["met5", 0.80, 884.00], ["met5", 2875.12, 884.00], ["met5", 0.80, 911.20], ["met5", 2875.12, 911.20],
  ["met5", 0.80, 938.40], ["met5", 2875.12, 938.40], ["met5", 0.80, 965.60], ["met5", 2875.12, 965.60],
  ["met5", 0.80, 992.80], ["met5", 2875.12, 992.80], ["met5", 0.80, 1020.00], ["met5", 2875.12, 1020.00],
  ["met5", 0.80, 1047.20], ["met5", 2875.12, 1047.20], ["met5", 0.80, 1074.40], ["met5", 2875.12, 1074.40],
  ["met5", 0.80, 1101.60], ["met5", 2875.12, 1101.60], ["met5", 0.80, 1128.80], ["met5", 2875.12, 1128.80],
  ["met5", 0.80, 1156.00], ["met5", 2875.12, 1156.00], ["met5", 0.80, 1183.20], ["met5", 2875.12, 1183.20],
  ["met5", 0.80, 1210.40], ["met5", 2875.12, 1210.40], ["met5", 0.80, 1237.60], ["met5", 2875.12, 1237.60],
  ["met5", 0.80, 1264.80], ["met5", 2875.12, 1264.80], ["met5", 0.80, 1292.00], ["met5", 2875.12, 1292.00],
  ["met5", 0.80, 1319.20], ["met5", 2875.12, 1319.20], ["met5", 0.80, 1346.40], ["met5", 2875.12, 1346.40],
  ["met5", 0.80, 1373.60], ["met5", 2875.12, 1373.60], ["met5", 0.80, 1400.80], ["met5", 2875.12, 1400.80],
  ["met5", 0.80, 1428.00], ["met5", 2875.12, 1428.00], ["met5", 0.80, 1455.20], ["met5", 2875.12, 1455.20],
  ["met5", 0.80, 1482.40], ["met5", 2875.12, 1482.40], ["met5", 0.80, 1509.60], ["met5", 2875.12, 1509.60],
  ["met5", 0.80, 1536.80], ["met5", 2875.12, 1536.80], ["met5", 0.80, 1564.00], ["met5", 2875.12, 1564.00],
  ["met5", 0.80, 1591.20], ["met5", 2875.12, 1591.20], ["met5", 0.80, 1618.40], ["met5", 2875.12, 1618.40],
  ["met5", 0.80, 1645.60], ["met5", 2875.12, 1645.60], ["met5", 0.80, 1672.80], ["met5", 2875.12, 1672.80],
  ["met5", 0.80, 1700.00], ["met5", 2875.12, 1700.00], ["met5", 0.80, 1727.20], ["met5", 2875.12, 1727.20],
  ["met5", 0.80, 1754.40], ["met5", 2875.12, 1754.40], ["met5", 0.80, 1781.60], ["met5", 2875.12, 1781.60],
  ["met5", 0.80, 1808.80], ["met5", 2875.12, 1808.80], ["met5", 0.80, 1836.00], ["met5", 2875.12, 1836.00],
  ["met5", 0.80, 1863.20], ["met5", 2875.12, 1863.20], ["met5", 0.80, 1890.40], ["met5", 2875.12, 1890.40],
  ["met5", 0.80, 1917.60], ["met5", 2875.12, 1917.60], ["met5", 0.80, 1944.80], ["met5", 2875.12, 1944.80],
  ["met5", 0.80, 1972.00], ["met5", 2875.12, 1972.00], ["met5", 0.80, 1999.20], ["met5", 2875.12, 1999.20],
  ["met5", 0.80, 2026.40], ["met5", 2875.12, 2026.40],
]
