include = "signoff/suwannee_tm.limits.toml"
design = "designs/suwannee_tm.json"
# The top runs eight partitions and 75,000 cells of its own: every tool gets
# three times its usual time.
patience = 3

[vars]
partition = "build/port_sched"

[files]
synth = "build/suwannee_tm/synth.v"
odb = "build/suwannee_tm/final.odb"
gds = "build/suwannee_tm/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/suwannee_tm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/suwannee_tm.sdc"]

# Head-cell banks and the partition's memories
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Hardened partition, eight copies
[[macro]]
name = "port_sched"
lef = "$partition/port_sched.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/port_sched_SS.lib", typical = "$partition/port_sched_TT.lib", fast = "$partition/port_sched_FF.lib" }

# Crossings: APB FIFOs and flags between apb_clk and core_clk, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["*.g_wr_gray_sync[*].u_sync.d", "*.g_rd_gray_sync[*].u_sync.d", "*.rd_clear_ack", "*.rd_clear_req", "*.rd_clear_want", "*.u_wr_ack_sync.d", "*.u_wr_req_sync.d", "*.u_wr_want_sync.d"]
reason = "Gray-coded FIFO pointers and the four-phase reset handshake flags each cross in a two-flop sync_bit; the departure-loss level crosses inside the partition, whose own run lists it"

[[crossing]]
scheme = "qualified"
from = ["*.entry"]
reason = "FIFO words are read only after their write pointer has passed the synchronizer, and stay unchanged until popped. Each side of the FIFO takes a reset that changes only at an edge of its own clock (unless it asserts within one cycle of the previous release), so at a reset assertion the write pointer and the written entry's clock gate stop at the same edge"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_apb_reset.sync"]
reason = "core readiness and the synchronized APB reset are levels, each taken into the other clock by a sync_bit"

[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the APB reset synchronizer, and the tester holds the pin steady while the chains shift"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.port_rst_n"]
modes = ["func"]
reason = "each partition synchronizes its own resets in a reset_sync pair, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n*", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and reaches only a reset_sync pair, which releases it on its own clock"

# Inputs that the register map ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are decoded by word address (apb_paddr[1:0] ignored, interface: APB), and no register has a field above bit 12, so write data bits 31 to 13 are not stored"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout; the stitch also drives the partitions' scan inputs, which the RTL ties low"

# Power: bumps at a 50 um pitch per rail, staggered 25 um between the rails,
# over the 816.48 x 408.24 um die.
# Each point lies on an M9 strap of its net (VDD at x = 13.264 + 50 i, VSS at
# x = 10.864 + 50 i) and must move with the mesh if the die or its offset changes.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 13.264, 25.0], ["M9", 63.264, 25.0], ["M9", 113.264, 25.0], ["M9", 163.264, 25.0], ["M9", 213.264, 25.0], ["M9", 263.264, 25.0],
  ["M9", 313.264, 25.0], ["M9", 363.264, 25.0], ["M9", 413.264, 25.0], ["M9", 463.264, 25.0], ["M9", 513.264, 25.0], ["M9", 563.264, 25.0],
  ["M9", 613.264, 25.0], ["M9", 663.264, 25.0], ["M9", 713.264, 25.0], ["M9", 763.264, 25.0], ["M9", 13.264, 75.0], ["M9", 63.264, 75.0],
  ["M9", 113.264, 75.0], ["M9", 163.264, 75.0], ["M9", 213.264, 75.0], ["M9", 263.264, 75.0], ["M9", 313.264, 75.0], ["M9", 363.264, 75.0],
  ["M9", 413.264, 75.0], ["M9", 463.264, 75.0], ["M9", 513.264, 75.0], ["M9", 563.264, 75.0], ["M9", 613.264, 75.0], ["M9", 663.264, 75.0],
  ["M9", 713.264, 75.0], ["M9", 763.264, 75.0], ["M9", 13.264, 125.0], ["M9", 63.264, 125.0], ["M9", 113.264, 125.0], ["M9", 163.264, 125.0],
  ["M9", 213.264, 125.0], ["M9", 263.264, 125.0], ["M9", 313.264, 125.0], ["M9", 363.264, 125.0], ["M9", 413.264, 125.0], ["M9", 463.264, 125.0],
  ["M9", 513.264, 125.0], ["M9", 563.264, 125.0], ["M9", 613.264, 125.0], ["M9", 663.264, 125.0], ["M9", 713.264, 125.0], ["M9", 763.264, 125.0],
  ["M9", 13.264, 175.0], ["M9", 63.264, 175.0], ["M9", 113.264, 175.0], ["M9", 163.264, 175.0], ["M9", 213.264, 175.0], ["M9", 263.264, 175.0],
  ["M9", 313.264, 175.0], ["M9", 363.264, 175.0], ["M9", 413.264, 175.0], ["M9", 463.264, 175.0], ["M9", 513.264, 175.0], ["M9", 563.264, 175.0],
  ["M9", 613.264, 175.0], ["M9", 663.264, 175.0], ["M9", 713.264, 175.0], ["M9", 763.264, 175.0], ["M9", 13.264, 225.0], ["M9", 63.264, 225.0],
  ["M9", 113.264, 225.0], ["M9", 163.264, 225.0], ["M9", 213.264, 225.0], ["M9", 263.264, 225.0], ["M9", 313.264, 225.0], ["M9", 363.264, 225.0],
  ["M9", 413.264, 225.0], ["M9", 463.264, 225.0], ["M9", 513.264, 225.0], ["M9", 563.264, 225.0], ["M9", 613.264, 225.0], ["M9", 663.264, 225.0],
  ["M9", 713.264, 225.0], ["M9", 763.264, 225.0], ["M9", 13.264, 275.0], ["M9", 63.264, 275.0], ["M9", 113.264, 275.0], ["M9", 163.264, 275.0],
  ["M9", 213.264, 275.0], ["M9", 263.264, 275.0], ["M9", 313.264, 275.0], ["M9", 363.264, 275.0], ["M9", 413.264, 275.0], ["M9", 463.264, 275.0],
  ["M9", 513.264, 275.0], ["M9", 563.264, 275.0], ["M9", 613.264, 275.0], ["M9", 663.264, 275.0], ["M9", 713.264, 275.0], ["M9", 763.264, 275.0],
  ["M9", 13.264, 325.0], ["M9", 63.264, 325.0], ["M9", 113.264, 325.0], ["M9", 163.264, 325.0], ["M9", 213.264, 325.0], ["M9", 263.264, 325.0],
  ["M9", 313.264, 325.0], ["M9", 363.264, 325.0], ["M9", 413.264, 325.0], ["M9", 463.264, 325.0], ["M9", 513.264, 325.0], ["M9", 563.264, 325.0],
  ["M9", 613.264, 325.0], ["M9", 663.264, 325.0], ["M9", 713.264, 325.0], ["M9", 763.264, 325.0], ["M9", 13.264, 375.0], ["M9", 63.264, 375.0],
  ["M9", 113.264, 375.0], ["M9", 163.264, 375.0], ["M9", 213.264, 375.0], ["M9", 263.264, 375.0], ["M9", 313.264, 375.0], ["M9", 363.264, 375.0],
  ["M9", 413.264, 375.0], ["M9", 463.264, 375.0], ["M9", 513.264, 375.0], ["M9", 563.264, 375.0], ["M9", 613.264, 375.0], ["M9", 663.264, 375.0],
  ["M9", 713.264, 375.0], ["M9", 763.264, 375.0],
  ["M9", 813.264, 25.0], ["M9", 813.264, 75.0], ["M9", 813.264, 125.0], ["M9", 813.264, 175.0], ["M9", 813.264, 225.0], ["M9", 813.264, 275.0], ["M9", 813.264, 325.0], ["M9", 813.264, 375.0]
]
sources.VSS = [
  ["M9", 10.864, 50.0], ["M9", 60.864, 50.0], ["M9", 110.864, 50.0], ["M9", 160.864, 50.0], ["M9", 210.864, 50.0], ["M9", 260.864, 50.0],
  ["M9", 310.864, 50.0], ["M9", 360.864, 50.0], ["M9", 410.864, 50.0], ["M9", 460.864, 50.0], ["M9", 510.864, 50.0], ["M9", 560.864, 50.0],
  ["M9", 610.864, 50.0], ["M9", 660.864, 50.0], ["M9", 710.864, 50.0], ["M9", 760.864, 50.0], ["M9", 10.864, 100.0], ["M9", 60.864, 100.0],
  ["M9", 110.864, 100.0], ["M9", 160.864, 100.0], ["M9", 210.864, 100.0], ["M9", 260.864, 100.0], ["M9", 310.864, 100.0], ["M9", 360.864, 100.0],
  ["M9", 410.864, 100.0], ["M9", 460.864, 100.0], ["M9", 510.864, 100.0], ["M9", 560.864, 100.0], ["M9", 610.864, 100.0], ["M9", 660.864, 100.0],
  ["M9", 710.864, 100.0], ["M9", 760.864, 100.0], ["M9", 10.864, 150.0], ["M9", 60.864, 150.0], ["M9", 110.864, 150.0], ["M9", 160.864, 150.0],
  ["M9", 210.864, 150.0], ["M9", 260.864, 150.0], ["M9", 310.864, 150.0], ["M9", 360.864, 150.0], ["M9", 410.864, 150.0], ["M9", 460.864, 150.0],
  ["M9", 510.864, 150.0], ["M9", 560.864, 150.0], ["M9", 610.864, 150.0], ["M9", 660.864, 150.0], ["M9", 710.864, 150.0], ["M9", 760.864, 150.0],
  ["M9", 10.864, 200.0], ["M9", 60.864, 200.0], ["M9", 110.864, 200.0], ["M9", 160.864, 200.0], ["M9", 210.864, 200.0], ["M9", 260.864, 200.0],
  ["M9", 310.864, 200.0], ["M9", 360.864, 200.0], ["M9", 410.864, 200.0], ["M9", 460.864, 200.0], ["M9", 510.864, 200.0], ["M9", 560.864, 200.0],
  ["M9", 610.864, 200.0], ["M9", 660.864, 200.0], ["M9", 710.864, 200.0], ["M9", 760.864, 200.0], ["M9", 10.864, 250.0], ["M9", 60.864, 250.0],
  ["M9", 110.864, 250.0], ["M9", 160.864, 250.0], ["M9", 210.864, 250.0], ["M9", 260.864, 250.0], ["M9", 310.864, 250.0], ["M9", 360.864, 250.0],
  ["M9", 410.864, 250.0], ["M9", 460.864, 250.0], ["M9", 510.864, 250.0], ["M9", 560.864, 250.0], ["M9", 610.864, 250.0], ["M9", 660.864, 250.0],
  ["M9", 710.864, 250.0], ["M9", 760.864, 250.0], ["M9", 10.864, 300.0], ["M9", 60.864, 300.0], ["M9", 110.864, 300.0], ["M9", 160.864, 300.0],
  ["M9", 210.864, 300.0], ["M9", 260.864, 300.0], ["M9", 310.864, 300.0], ["M9", 360.864, 300.0], ["M9", 410.864, 300.0], ["M9", 460.864, 300.0],
  ["M9", 510.864, 300.0], ["M9", 560.864, 300.0], ["M9", 610.864, 300.0], ["M9", 660.864, 300.0], ["M9", 710.864, 300.0], ["M9", 760.864, 300.0],
  ["M9", 10.864, 350.0], ["M9", 60.864, 350.0], ["M9", 110.864, 350.0], ["M9", 160.864, 350.0], ["M9", 210.864, 350.0], ["M9", 260.864, 350.0],
  ["M9", 310.864, 350.0], ["M9", 360.864, 350.0], ["M9", 410.864, 350.0], ["M9", 460.864, 350.0], ["M9", 510.864, 350.0], ["M9", 560.864, 350.0],
  ["M9", 610.864, 350.0], ["M9", 660.864, 350.0], ["M9", 710.864, 350.0], ["M9", 760.864, 350.0], ["M9", 10.864, 400.0], ["M9", 60.864, 400.0],
  ["M9", 110.864, 400.0], ["M9", 160.864, 400.0], ["M9", 210.864, 400.0], ["M9", 260.864, 400.0], ["M9", 310.864, 400.0], ["M9", 360.864, 400.0],
  ["M9", 410.864, 400.0], ["M9", 460.864, 400.0], ["M9", 510.864, 400.0], ["M9", 560.864, 400.0], ["M9", 610.864, 400.0], ["M9", 660.864, 400.0],
  ["M9", 710.864, 400.0], ["M9", 760.864, 400.0],
  ["M9", 810.864, 50.0], ["M9", 810.864, 100.0], ["M9", 810.864, 150.0], ["M9", 810.864, 200.0], ["M9", 810.864, 250.0], ["M9", 810.864, 300.0], ["M9", 810.864, 350.0], ["M9", 810.864, 400.0]
]
