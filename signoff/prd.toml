include = ["signoff/prd.limits.toml", "signoff/prd_power.toml"]
design = "designs/prd.json"

[files]
synth = "build/prd/synth/prd.v"
def = "build/prd/final/prd.def"
gds = "build/prd/final/prd.gds"

# memories
# The layout reads run-time copies of the kit's LEFs, each input pin with a gate area, so that
# antenna repair protects the macro inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/prd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/prd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views ask 0.04 ns of slew on address and mask pins, which no cell of the kit can drive; the constraints hold these pins, like the rest of the design, to 1.0 ns"

# modes
[[mode]]
name = "func"
sdc = ["constraints/prd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prd_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the eight chains are inserted after floorplanning and stitched after global placement; scan_out is tied low in the RTL; test_mode and scan_en are low in functional operation"

# sample clock to core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wr_gray", "u_ingress.u_fifo.rd_gray"]
gated_by = ["u_ingress.u_fifo.rd_stop", "u_ingress.u_fifo.u_rd_stop_sync.sync"]
reason = "FIFO pointers, Gray coded; each synchronizer is cleared synchronously while its side is stopped by the flush handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.storage*"]
reason = "FIFO entries are written at least two core cycles before the synchronized write pointer shows them, and stay unchanged until the read pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.rd_stop", "u_ingress.u_fifo.wr_halted"]
reason = "flush handshake, one level signal each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.g_lost*lost_gray"]
reason = "lost-beat counters, Gray coded, one increment per sample clock at most"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_reset.stages"]
reason = "the synchronized sample reset, seen by the core side as smp_down"

# resets and static inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "smp_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizers out of the path, so the pins drive the resets directly during scan"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held constant by the tester during functional operation"

# bench with probes
# The top-level bench wrapped, with probes bound to the kit's clock gate and memory cells. They see
# a slice clock that runs while its gate is disabled, and a memory word read after a core reset
# before it is written again, neither of which reaches the ports.
[[extra_bench]]
top = "prd_state_tb"
files = ["tb/prd_tb.sv", "tb/prd_state_tb.sv"]
plusargs = ["+test=clock_stop", "+test=reenable"]

# Probes on the slice clock gates: no slice clock pulses in func while the slices are unconfigured,
# and every slice clock pulses in shift.
[[extra_bench]]
top = "prd_clock_gate_tb"
files = ["tb/prd_clock_gate_tb.sv"]

# Probes on the memories: none is selected between a core reset in mid-occasion and the next
# occasion start, and nothing from before the reset is reported.
[[extra_bench]]
top = "prd_reset_tb"
files = ["tb/prd_reset_tb.sv"]
plusargs = ["+carrier=0", "+carrier=1", "+carrier=2"]

# coverage
# The first twiddle multiplier takes W64^(n q) with n < 16 and q < 4, the second W64^(4 n q) with
# n < 4 and q < 4, so these entries of the shared table are never addressed.
[[coverage.exclude]]
module = "fft64_twiddle"
text = ["6'd17: twiddle", "6'd19: twiddle", "6'd23: twiddle", "6'd25: twiddle", "6'd29: twiddle", "6'd31: twiddle", "6'd32: twiddle", "6'd34: twiddle", "6'd35: twiddle", "6'd37: twiddle", "6'd38: twiddle", "6'd40: twiddle", "6'd41: twiddle", "6'd43: twiddle", "6'd44: twiddle", "6'd46: twiddle", "6'd47: twiddle", "6'd48: twiddle", "6'd49: twiddle", "6'd50: twiddle", "6'd51: twiddle", "6'd52: twiddle", "6'd53: twiddle", "6'd54: twiddle", "6'd55: twiddle", "6'd56: twiddle", "6'd57: twiddle", "6'd58: twiddle", "6'd59: twiddle", "6'd60: twiddle", "6'd61: twiddle", "6'd62: twiddle", "6'd63: twiddle"]
reason = "twiddle indices that neither multiplier's index n x q reaches"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the sample clock's tree to the core clock's; they hold the shifted bit over the later edge and are transparent to functional operation"
