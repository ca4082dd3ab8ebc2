rtl/das_pkg.sv
rtl/snapshot/snapshot_pkg.sv
rtl/gen/das_coef_pkg.sv
rtl/gen/das_monitor_pkg.sv
rtl/xfs/xfs_pkg.sv
rtl/xfs/xfs_tables_pkg.sv
rtl/core/copy_reg.sv
rtl/core/reg_port.sv
rtl/chan/chan_delay.sv
rtl/chan/chan_math.sv
rtl/chan/chan_mult.sv
rtl/chan/channelizer.sv
rtl/chan/fft32.sv
rtl/chan/fft_quarter.sv
rtl/chan/fft_stage.sv
rtl/chan/fft_twiddle.sv
rtl/chan/pfb.sv
rtl/alloc/alloc_pkg.sv
rtl/alloc/allocator.sv
rtl/alloc/plan_stage.sv
rtl/monitor/monitor_log.sv
rtl/monitor/band_monitor.sv
rtl/core/das_core.sv
rtl/framer/framer.sv
rtl/host/qspi_slave.sv
rtl/host/register_master.sv
rtl/host/pll_monitor.sv
rtl/host/system_registers.sv
rtl/host/host_if.sv
rtl/io/adc_capture.sv
rtl/io/adc_lanes.sv
rtl/io/core_clock_align.sv
rtl/io/elastic_buffer.sv
rtl/io/gearing_start.sv
rtl/io/link_serializer.sv
rtl/io/phase_detect.sv
rtl/io/reset_sync.sv
rtl/io/sync_level.sv
rtl/reasm/reasm_ram.sv
rtl/reasm/reasm_rom.sv
rtl/reasm/reassembly.sv
rtl/timing/frame_timer.sv
rtl/snapshot/snapshot_fifo.sv
rtl/snapshot/snapshot_reset_bridge.sv
rtl/snapshot/snapshot_capture.sv
rtl/snapshot/hyperram_ctrl.sv
rtl/snapshot/hyperram_phy.sv
rtl/snapshot/snapshot.sv
rtl/top/das_top.sv
rtl/xfc/xfc_csum.sv
rtl/xfc/xfc_edge.sv
rtl/xfs/xfs_ebr.sv
rtl/xfs/xfs_history.sv
rtl/xfs/xfs_store.sv
rtl/xfs/xfs_front.sv
rtl/xfs/xfs_engine.sv
rtl/xfs/xfs_lutram.sv
rtl/xfs/xfs_output.sv
rtl/xfs/xfs_compiler.sv
rtl/xfs/band_xform_stream.sv
