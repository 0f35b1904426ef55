# dmu_top sign-off settings shared by release 1.3.1 and the guard ECO

# Modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/dmu_top.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/dmu_top.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

[[mode]]
name = "capture"
sdc = ["constraints/dmu_top.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

[[mode]]
name = "mbist"
sdc = ["constraints/dmu_top.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

[[mode]]
name = "jtag"
sdc = ["constraints/dmu_top.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

# Node-row banks, inside each partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The hardened partition, placed four times
[[macro]]
name = "dmu_stripe"
lef = "$stripe_views/dmu_stripe.lef"
gds = "$stripe_gds"
report = "$stripe_report"
lib = { slow = "$stripe_views/dmu_stripe_slow.lib", typical = "$stripe_views/dmu_stripe_typ.lib", fast = "$stripe_views/dmu_stripe_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "coef_rst_n", "jtag_trst_n"]
modes = ["func", "mbist", "jtag"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own domain"

# Coefficient FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_coef_cdc.write_gray", "u_coef_cdc.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_main_reset_sync.stage2", "u_coef_reset_sync.stage2", "u_coef_cdc.u_main_reset_sync.q", "u_coef_cdc.u_coef_reset_sync.q"]
reason = "the synchronized rst_n and coef_rst_n, each carried into the other domain and echoed back, so that the FIFO starts only with both sides out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_coef_cdc.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# TAP and BIST sequencer
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.bist_request", "u_jtag_tap.status_request", "u_mbist_seq.bist_acknowledge", "u_mbist_seq.status_acknowledge", "u_mbist_seq.bist_busy", "u_mbist_seq.bist_done"]
reason = "four-phase request and acknowledge handshakes between jtag_tck and clk, and the BIST state flags"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq.status_snapshot"]
reason = "STATUS snapshot, held steady in the clk domain and captured on jtag_tck only with the synchronized acknowledge"

# The BIST results' crossing, whose reason differs by release, stands in each
# release's configuration

# Scan
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_stripe*.scan_in"]
modes = ["func", "capture", "mbist", "jtag"]
reason = "a scan segment that ends on coef_clk registers enters its partition through a coef_clk lockup latch. scan_en = 0 deselects the partition's scan inputs in these modes, and in shift, where the tester drives clk and coef_clk from one source, the path is timed through the latch"

[[inserted]]
hold = { scan_en = 0, "dmu_stripe/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into 20 chains through the partitions after the floorplan, and the RTL has only their ports. Stitching moves the partitions' scan inputs from the ports to the top's lockup latches. The partition's RTL leaves them unread and its own equiv and rtl checks hold its netlist to that with scan_en = 0, so they are held at 0 here"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain enters a partition or passes between clk and coef_clk"

# Supply feeds. Each rail is fed from five taps at the south edge, TopMetal2
# columns from the die's edge up to the rail's own bus, which the power grid
# stage draws and makes the level's only supply pins, so the drop is measured
# from them and needs no listed sources.
[power]
mode = "func"

# Main clock at 165 MHz in mode func
[[goal]]
figure = "period_clk_ns"
max = 6.061

# Throughput of the full-rate workload at 165 MHz, in Mpixel/s for the four
# stripes, as the bench measures it at the period it runs at
[[goal]]
figure = "bench_mpixel_per_s"
min = 659.9  # four pixels a cycle at 6.061 ns are 659.96; 660 was 165 MHz rounded

# Power at the full-rate workload at 165 MHz, typical corner: release 1.2's
# 128.7 mW at 137 MHz for the same energy per pixel
[[goal]]
figure = "power_mw"
max = 155.0
