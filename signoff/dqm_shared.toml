# ============================================================================
# dqm_shared.toml : top level checks shared by the release and its ECOs
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# lnk_init is timed like the other north outputs. The scan ports are static
# in functional mode and get a nominal budget on clk_port.
[[timing.port]]
name      = ["lnk_init"]
modes     = ["func"]
output_ns = [0.0, 0.440]

[[timing.port]]
name     = ["scan_in*", "scan_en"]
modes    = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1]

# The tester drives every input 0 to 4 ns after the scan_clk edge and
# strobes every output 6 ns after it, so an output has 4 ns on both sides.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [4.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the hardened lane partition, by its own abstract; its power on each
# instance is that of its own sign-off run
[[macro]]
name   = "dqm_lane"
report = "$lane_report"
lef    = "$lane_views/dqm_lane.lef"
gds    = "$lane_results/6_final.gds"
lib    = { slow = "$lane_views/dqm_lane_slow.lib", typical = "$lane_views/dqm_lane_typ.lib", fast = "$lane_views/dqm_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the chains are added by the flow after synthesis, and scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Scan lockup latches and unread APB inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from one clock tree to another: on chains 1 to 7 a DHLx1 between lane k and the top's flops, clocked from the leaf of the first top flop and open while that clock is high, and on chain 0 a DLLx1 at the clk_port root ahead of the pclk flops and one at the pclk root after them, open while their clock is low; each holds its bit for half a period, so a flop on the later tree never takes data launched at the same edge"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "the registers are 32-bit words at byte addresses, so paddr[1:0] are ignored (the interface specification, section 9)"

[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "an APB3 transfer always begins with its setup phase, in which psel is high and penable low, so the slave starts on psel and ends the access with pready; penable adds nothing to that"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["port_rst_n"]
to     = ["u_port_reset_sync.stage_q"]
modes  = ["func"]
stages = 2
reason = "port_rst_n is asserted asynchronously at the clk_port reset synchronizer and released through its two stages; recovery is bounded to one clk_port period and removal is not checked"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_regs.u_preset_sync.stage_q"]
modes  = ["func"]
stages = 2
reason = "presetn is asserted asynchronously at the pclk reset synchronizer and released through its two stages; recovery is bounded to one clk_port period and removal is not checked"

# The receive reset synchronizer stands inside each lane, where the lane's
# own sign-off judges it as a reset scheme, so the top lists the pin alone.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_lane*.rst_sync_n"]
modes  = ["func"]
reason = "rst_sync_n leaves the top's clk_port reset flop rst_n and is asserted asynchronously at each lane's receive reset synchronizer, which releases it through two rx_fclk stages; toward rx_fclk recovery is bounded to one clk_port period and removal is not checked"

# ----------------------------------------------------------------------------
# Crossings between pclk and clk_port
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request"]
stages = 2
reason = "APB request, raised on pclk and held until the access ends, taken into clk_port by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.port_ack"]
stages = 2
reason = "clk_port acknowledge, held until the synchronized request falls, taken into pclk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_apb_regs.u_port_reset_sync.*"]
stages = 2
reason = "clk_port reset state, taken into pclk by a two-flop synchronizer for STATUS and for the error response of clk_port registers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.hold_index", "u_apb_regs.hold_write"]
reason = "register index and direction, held from the rise of the request until the next one; the clk_port side reads them only while the synchronized request is high, at least two clk_port edges after they settled"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.port_rdata"]
reason = "read data, held from the access until the next one; the pclk read register takes it only once the acknowledge has passed its two-flop synchronizer"

# ----------------------------------------------------------------------------
# Lane pins
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "in functional mode scan_en holds every chain, so the first flop of each lane's chain, on rx_fclk, takes its D input and never samples scan_in; the scan ports have a nominal budget on clk_port there"

[[crossing]]
scheme = "static"
from   = ["u_lane*.hdr_class[0]"]
reason = "hdr_class takes only the codes 0 (REQ) and 2 (DATA), so bit 0 is tied low in each lane and its timing view gives the pin no arc (the interface specification, section 10)"
