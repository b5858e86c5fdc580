include = "signoff/vtx_chip3.limits.toml"
design = "build/chip3/design.json"
patience = 8

[files]
synth = "build/vtx_chip3/synth.v"
odb = "build/vtx_chip3/final.odb"
gds = "build/vtx_chip3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "vtx_lane"
lef = "build/vtx_lane/vtx_lane.lef"
gds = "build/vtx_lane/final.gds"
lib = { slow = "build/vtx_lane/vtx_lane_slow.lib", typical = "build/vtx_lane/vtx_lane_typ.lib", fast = "build/vtx_lane/vtx_lane_fast.lib" }

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# scan ports in shift mode: the tester drives 5 to 10 ns after the rising clk
# edge at 25 MHz, and strobes 5 ns before the next
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 5.0]

# The chains end on the tx_data[0] to tx_data[3] test muxes, which the
# synthesized netlist folds to a low output while test_mode is 1.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core.g_lane*.u_lane/scan_in*" = 0 }
stage = "layout"
reason = "the scan chains are stitched by location after global placement, run through the lanes' scan inputs, which read nothing while scan_en is low, and leave through the tx_data test muxes"

# The output pads' Liberty limits (2.1 pF, 1.2 ns) lie below the board's 10 pF,
# which their delay tables still cover up to 15 pF.
[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_valid/pad", "u_pad_tx_data_0/pad", "u_pad_tx_data_1/pad",
    "u_pad_tx_data_2/pad", "u_pad_tx_data_3/pad", "u_pad_tx_data_4/pad", "u_pad_tx_data_5/pad",
    "u_pad_tx_data_6/pad", "u_pad_tx_data_7/pad", "u_pad_spi_miso/pad", "u_pad_frame_ready/pad"]
reason = "board load of 10 pF on every output pad, inside the pad's delay tables but above its own capacitance and slew limits"

# clock-domain crossings (Control, SPI and Integration, link FIFO)
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives every register's reset from rst_n, which it holds high through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cdc_fifo.rd_bin[4]", "u_core.u_cdc_fifo.rd_gray", "u_core.u_cdc_fifo.u_wr_gray_sync.async_in",
    "u_core.u_spi.ack_toggle", "u_core.u_spi.request_toggle"]
reason = "Gray pointers of the link FIFO (synthesis merges the top bit of the read count with its Gray code) and the SPI request and acknowledge toggles, each through a two-stage vtx_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset.u_core_sync.stage1", "u_core.u_reset.u_core_sync.stage2"]
reason = "the chip reset is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reset.link_run", "u_core.u_reset.u_rx_sync.stage2"]
reason = "the link reset is released into rx_clk through its own synchronizer, and its release returns to clk through another"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_data", "u_core.u_spi.hold_command"]
to = ["u_core.req_wdata", "u_core.req_addr", "u_core.req_write"]
reason = "the SPI holding register is loaded only while no request is pending, and the core copies it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cdc_fifo.mem"]
to = ["u_core.fifo_data", "u_core.fifo_dropped", "u_core.u_route.link_error"]
reason = "link FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["u_core.rd_data"]
to = ["spi_miso_out", "u_core.u_spi.miso_shift"]
reason = "the read value is registered about 40 ns after the 8th rising sclk edge and held until the falling edge after the 16th, about 800 ns later; the bench runs spi and bist read it back"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset.u_core_sync.stage2"]
reason = "the core reset also clears the SPI registers, and is released while spi_sclk is stopped, because the first frame may start only 2 us after rst_n rises"

# The track former registers the lowest set bit and the any-set flag of its
# partner candidates beside their running OR, whose bits 0 and 3 are the same
# values, and synthesis merges each pair.
[[retimed]]
registers = ["u_core.u_track.upd_sel[0]", "u_core.u_track.upd_found"]
reason = "synthesis merges them with u_core.u_track.upd_above[0] and upd_above[3], which load the same values under the same enable and reset"

# power on the sustained workload at the typical corner, 10% below release 1.1
[[goal]]
figure = "power_mw"
max = 100.0
