# ============================================================================
# rsm_common.toml  Sign-off entries shared by both revisions of rsm
# ============================================================================

# ---------------------------------------------------------------- modes
# One SDC serves both modes and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/rsm.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsm.sdc"]

# ---------------------------------------------------------------- SRAMs
# The LEF copies add an antenna gate area to every input pin (flow/views).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*/u_macro/addr*", "*/u_macro/wmask*"]
reason = "the SRAMs' Liberty asks 0.04 ns of slew, the end of its own tables, which no cell meets at the slow corner, so these pins are held to the SDC's limit for the block"

# ---------------------------------------------------------------- rate over many stations
# The stations run compares its drain with an ideal release of the same
# landings plus the release pipeline; the excess must not be positive.
[[goal]]
figure = "bench_stations_drain_excess_cycles"
max    = 0

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched in the placement flow, which also connects the clock gates' test enables to scan_en"

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-flop synchronisers of rsm_clocking"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronisers so that the tester drives every reset pin, and it holds both resets inactive while it shifts"

# ---------------------------------------------------------------- lockup latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (dlxtn) where a scan chain passes from one clock tree to another, added by the placement flow"

# ---------------------------------------------------------------- unread inputs
[[allow]]
what   = "unread_input"
names  = ["pb_rlast"]
reason = "the release unit knows each read burst's length from its own request, so RLAST carries nothing new"

# ---------------------------------------------------------------- constant outputs
[[allow]]
what   = "constant_output"
names  = ["pb_awlen", "pb_awsize", "pb_awburst", "pb_wstrb"]
reason = "every write burst is four full 128-bit INCR beats (the specification, packet buffer writes)"

[[allow]]
what   = "constant_output"
names  = ["pb_awaddr[0]", "pb_awaddr[1]", "pb_awaddr[2]", "pb_awaddr[3]", "pb_awaddr[4]", "pb_awaddr[5]"]
reason = "write bursts start on 64-byte boundaries"

[[allow]]
what   = "constant_output"
names  = ["pb_arsize", "pb_arburst", "pb_arlen[5]", "pb_arlen[6]", "pb_arlen[7]"]
reason = "reads are 128-bit INCR bursts of at most 32 beats within one PB"

[[allow]]
what   = "constant_output"
names  = ["pb_araddr[0]", "pb_araddr[1]", "pb_araddr[2]", "pb_araddr[3]"]
reason = "reads start on 16-byte beat boundaries"

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register unit answers only OKAY or SLVERR"

[[allow]]
what   = "constant_output"
names  = ["sack_data[52]", "sack_data[53]", "sack_data[54]", "sack_data[55]",
          "sack_data[56]", "sack_data[57]", "sack_data[58]", "sack_data[59]",
          "sack_data[60]", "sack_data[61]", "sack_data[62]", "sack_data[63]"]
reason = "bits 63 to 52 of a SACK record are zero by its format"
