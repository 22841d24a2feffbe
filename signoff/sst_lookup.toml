include = ["signoff/sst_lookup.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "ahb_hresp is always OKAY (doc/interface.rst): the register block never inserts an error response, so the output is tied low in ahb_regs.sv"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "the registers are word-addressed: only ahb_haddr[11:2] select one"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when ahb_htrans[1] is set (NONSEQ or SEQ); bit 0 tells only SEQ from NONSEQ and IDLE from BUSY, which the registers don't need"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[9]",
         "ahb_hwdata[10]",
         "ahb_hwdata[11]",
         "ahb_hwdata[12]",
         "ahb_hwdata[13]",
         "ahb_hwdata[14]",
         "ahb_hwdata[15]",
         "ahb_hwdata[26]",
         "ahb_hwdata[27]",
         "ahb_hwdata[28]",
         "ahb_hwdata[29]",
         "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "no register field of the specification's register map holds these write-data bits: a table descriptor takes bits 8:0 and 25:16, the sticky-flag clear bits 7:0"

# RTL COMPARISON
[[retimed]]
registers = ["fetch_req_data[66]", "fetch_req_data[131]", "gen_lane[1].u_lane.wait_id[2]", "gen_lane[2].u_lane.wait_id[3]"]
reason = "destination bits of lane 1's and lane 2's fetch request (fetch_data) and of buffer 0's request id (wait_id), which every fetch loads with 1 because 4 * LANE_ID + buffer is 4 to 7 in lane 1 and 8 to 11 in lane 2. They have no reset, so synthesis ties them high, while the comparison starts them at 0. Nothing reads them before the first fetch, because fetch_valid and wait_valid clear in reset and rise only with that load."

# POWER
[power]
mode = "func"
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous core reset enters reset_sync, two plain flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.req_q", "u_config_sync.ack_q", "u_config_sync.core_alive_q",
        "u_status_sync.req_q", "u_status_sync.ack_q", "u_status_sync.fab_alive_q"]
reason = "four-phase request and acknowledge flags and the alive flags of each side, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold_q"]
reason = "table descriptors held by the fabric from the request until the acknowledge falls, and taken under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.hold_sticky_q", "u_status_sync.hold_lookups_q", "u_status_sync.hold_found_q"]
reason = "status snapshot held by the core from the request until the acknowledge falls, and taken under the synchronised request"

# COVERAGE
[[coverage.exclude]]
module = "block_searcher"
text = ["default: begin"]
reason = "mode is a four-bit register of nine states that is only ever loaded with a named state, so no other code occurs"

[[coverage.exclude]]
module = "top_index"
text = ["end else if (!loaded_q[cmd_q.lookup.table_id]) begin"]
reason = "the else arm needs a loaded table whose count is zero. A LOAD_INDEX of a zero count is a bad command, and a descriptor change clears the loaded bit at the edge where a command could first take the new count."
