rtl/gomera_pkg.sv
rtl/common/reset_sync.sv
rtl/common/sync_bits.sv
rtl/common/toggle_sync.sv
rtl/common/async_fifo.sv
rtl/common/skid_buffer.sv
rtl/common/mult18_reg.sv
rtl/link/link_phy.sv
rtl/link/clock_monitor.sv
rtl/link/link_receiver.sv
rtl/link/aligner.sv
rtl/regs/register_file.sv
rtl/host/host_crc32.sv
rtl/host/host_mac_rx.sv
rtl/host/host_parser.sv
rtl/host/host_engine.sv
rtl/host/host_events.sv
rtl/host/host_tx.sv
rtl/host/readout_buffer.sv
rtl/host/host_port.sv
rtl/host/block_reader.sv
rtl/host/mdio_master.sv
rtl/dsp/frame_timing.sv
rtl/dsp/csd_sum.sv
rtl/dsp/round_clip.sv
rtl/dsp/pim_carriers.sv
rtl/dsp/pim_synth.sv
rtl/dsp/segmenter.sv
rtl/fft/fft_delay.sv
rtl/fft/fft_carry_chain.sv
rtl/fft/fft_halve_clip.sv
rtl/fft/fft_bf2_sdf.sv
rtl/fft/fft_bf2_pair.sv
rtl/fft/fft_twiddle.sv
rtl/fft/fft_event_counter.sv
rtl/fft/fft_engine.sv
rtl/dsp/welch_accumulator.sv
rtl/dsp/drain_sequencer.sv
rtl/dsp_core.sv
rtl/sram/sram_status_sync.sv
rtl/sram/sram_phy.sv
rtl/sram/sram_engine.sv
rtl/sram/sram_snapshot_capture.sv
rtl/sram/sram_host_port.sv
rtl/sram/sram_controller.sv
rtl/det/coherence_divider.sv
rtl/det/coherence_lane.sv
rtl/det/band_detector.sv
rtl/det/detectors.sv
rtl/det/detector_events.sv
rtl/gomera_top.sv
