include = "signoff/tical.limits.toml"
design = "design.json"

[vars]
flow = "base"
stage = "6_final"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[files]
synth = "build/flow/$flow/results/asap7/tical/base/1_2_yosys.v"
odb = "build/flow/$flow/results/asap7/tical/base/$stage.odb"
gds = "build/flow/$flow/results/asap7/tical/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties scan_out low"

# POWER
# The supplies come in through 16 um bumps, each rail's on a 50 um grid and
# the two rails interleaved, from (25, 25) um. Each bump feeds the M9 straps
# of its net that lie under it.
[power]
sources.VDD = [
  ["M9", 23.06, 25.0],
  ["M9", 28.46, 25.0],
  ["M9", 71.66, 25.0],
  ["M9", 77.06, 25.0],
  ["M9", 120.26, 25.0],
  ["M9", 125.66, 25.0],
  ["M9", 131.06, 25.0],
  ["M9", 168.86, 25.0],
  ["M9", 174.26, 25.0],
  ["M9", 179.66, 25.0],
  ["M9", 44.66, 75.0],
  ["M9", 50.06, 75.0],
  ["M9", 55.46, 75.0],
  ["M9", 93.26, 75.0],
  ["M9", 98.66, 75.0],
  ["M9", 104.06, 75.0],
  ["M9", 147.26, 75.0],
  ["M9", 152.66, 75.0],
  ["M9", 195.86, 75.0],
  ["M9", 201.26, 75.0],
  ["M9", 206.66, 75.0],
  ["M9", 23.06, 125.0],
  ["M9", 28.46, 125.0],
  ["M9", 71.66, 125.0],
  ["M9", 77.06, 125.0],
  ["M9", 120.26, 125.0],
  ["M9", 125.66, 125.0],
  ["M9", 131.06, 125.0],
  ["M9", 168.86, 125.0],
  ["M9", 174.26, 125.0],
  ["M9", 179.66, 125.0],
]
sources.VSS = [
  ["M9", 47.36, 25.0],
  ["M9", 52.76, 25.0],
  ["M9", 95.96, 25.0],
  ["M9", 101.36, 25.0],
  ["M9", 106.76, 25.0],
  ["M9", 144.56, 25.0],
  ["M9", 149.96, 25.0],
  ["M9", 155.36, 25.0],
  ["M9", 193.16, 25.0],
  ["M9", 198.56, 25.0],
  ["M9", 203.96, 25.0],
  ["M9", 20.36, 75.0],
  ["M9", 25.76, 75.0],
  ["M9", 31.16, 75.0],
  ["M9", 68.96, 75.0],
  ["M9", 74.36, 75.0],
  ["M9", 79.76, 75.0],
  ["M9", 122.96, 75.0],
  ["M9", 128.36, 75.0],
  ["M9", 171.56, 75.0],
  ["M9", 176.96, 75.0],
  ["M9", 47.36, 125.0],
  ["M9", 52.76, 125.0],
  ["M9", 95.96, 125.0],
  ["M9", 101.36, 125.0],
  ["M9", 106.76, 125.0],
  ["M9", 144.56, 125.0],
  ["M9", 149.96, 125.0],
  ["M9", 155.36, 125.0],
  ["M9", 193.16, 125.0],
  ["M9", 198.56, 125.0],
  ["M9", 203.96, 125.0],
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.sync_stage1"]
reason = "fab_rst_n is asserted asynchronously and released through the fabric reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet.snap_req", "u_packet.snap_ack", "u_packet.result_req"]
reason = "snapshot and result handshakes are toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet.u_core_reset_tree.g_copy[0].copy_q", "u_packet.u_fab_reset_tree.g_copy[0].copy_q"]
reason = "each side's reset state is a level that the other side reads through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_packet.hold_gain", "u_packet.hold_skew", "u_packet.hold_bw", "u_packet.hold_flags", "u_packet.hold_seq"]
to = ["u_packet.pend_gain", "u_packet.pend_skew", "u_packet.pend_bw", "u_packet.pend_flags", "u_packet.pend_seq"]
reason = "the result holding register is written before result_req toggles and is read by the fabric only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_packet.snap_enable", "u_packet.snap_window", "u_packet.snap_scale", "u_packet.snap_kmin", "u_packet.snap_kmax"]
to = ["u_packet.cfg_enable", "u_packet.cfg_window", "u_packet.cfg_scale", "u_packet.cfg_kmin", "u_packet.cfg_kmax"]
reason = "the configuration snapshot is held while the request is open and copied by the core only on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_data[15]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]"]
reason = "reserved in the request header, and no register field uses them (interface specification, Registers)"

[[mode]]
name = "func"
sdc = ["constraints/tical_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tical_shift.sdc"]
