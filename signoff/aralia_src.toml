# ----------------------------------------------------------------------------
# aralia_src.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/aralia_src.limits.toml"
design  = "design.json"
name    = "aralia_src-$workload"
patience = 6

# Power and IR are signed off once for each workload: the functional dense
# swath (the default) and the shift workload (-D workload=shift). A saved
# layout is judged with -D layout=FOLDER under build/.
[vars]
workload   = "workload"
power_mode = "func"
layout     = "flow"

[files]
synth = "build/$layout/results/ihp-sg13g2/aralia_src/base/1_2_yosys.v"
def   = "build/$layout/results/ihp-sg13g2/aralia_src/base/6_final.def"
gds   = "build/$layout/results/ihp-sg13g2/aralia_src/base/6_final.gds"

# ----------------------------------------------------------------------------
# Frame of release 1.2
# ----------------------------------------------------------------------------
[frozen]
start  = "flow/release_1_2_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a new layout of the fixed RTL inside the frame of release 1.2, which the chip already places: the ports, pin shapes, pin order, die and core stay as they were, and cells, wires and the clock tree are free"

# ----------------------------------------------------------------------------
# SRAM macros, from the kit
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_config_sender.req", "u_csr.u_config_receiver.ack",
          "u_csr.u_status_sender.req", "u_csr.u_status_receiver.ack",
          "u_csr.u_bist_sender.req", "u_csr.u_bist_receiver.ack",
          "u_csr.fresh_request_q", "u_clock.u_pix_reset_sync.stage2_q"]
reason = "request and acknowledge of the configuration, status and BIST handshakes, the fresh-copy request and the pixel reset seen from the fabric, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "hresetn"]
to     = ["u_clock.u_pix_reset_sync.*", "u_clock.u_fabric_reset_sync.*"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_clock.u_fabric_reset_sync.stage2_q", "u_clock.u_pix_reset_sync.stage2_q"]
to     = ["u_csr.u_fabric_reset_seen.*", "u_csr.u_pixel_reset_seen.*"]
modes  = ["func"]
reason = "each domain's synchronized reset clears a two-stage reset synchronizer in the other domain, which holds that side's handshake registers in reset until two of its own cycles after the release"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.send_q"]
to     = ["u_csr.shadow"]
reason = "the send bank loads only between transfers, and the shadow bank loads on the synchronized configuration request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.snapshot_q"]
to     = ["u_csr.copy_q", "u_csr.irq_status_q", "u_csr.hrdata"]
reason = "the snapshot bank loads only when a status transfer starts, and the fabric reads it on the synchronized status request"

[[crossing]]
scheme = "static"
from   = ["u_clock.phase_q"]
to     = ["u_clock.g_group[*].u_gate.u_cell", "u_clock.u_fabric_gate.u_cell"]
modes  = ["func"]
reason = "the shift phase counter is held at 0 while scan_en is low, and the test enable keeps every group gate open in functional mode"

[[crossing]]
scheme = "other"
from   = ["pix_rst_n", "hresetn"]
modes  = ["capture"]
reason = "in the test modes both reset trees are driven from their ports past the synchronizers, and the tester holds the resets steady through scan capture"

# ----------------------------------------------------------------------------
# Ports that the specification leaves unused
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[55]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]",
          "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 55 and 63:59 of the violation record are always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[4]", "s_axis_tdata[5]", "s_axis_tdata[6]", "s_axis_tdata[7]"]
reason = "bits 7:4 of each pixel beat are ignored"

[[allow]]
what   = "unread_input"
names  = ["hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]",
          "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
          "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register holds a bit above 11, so the upper write data is never stored"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "IDLE and BUSY are answered alike, as are NONSEQ and SEQ, so only htrans[1] is decoded"

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power workload and decks
# ----------------------------------------------------------------------------
[power]
workload = "test=$workload"
mode     = "$power_mode"

# The extra rules run at a release only; the block is over 10,000 cells.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Faults of the project
# ----------------------------------------------------------------------------
# The RTL without the hreadyout fix of release 1.2 must fail the ahb run's
# quick second reset.
[[fault]]
patch = "tests/faults/no_reset_gate.patch"
fails = "bench:run/test=ahb"

# A status copy one hclk later must fail the ahb run's status age case.
[[fault]]
patch = "tests/faults/status_copy_late.patch"
fails = "bench:run/test=ahb"

# The beat count of release 1.6, which also advances on beats outside a
# swath, must fail the swaths run's pixel reset in mid-line.
[[fault]]
patch = "tests/faults/beat_count_outside_swath.patch"
fails = "bench:run/test=swaths"
