rtl/dcoh_pkg.sv
rtl/dcoh.sv
rtl/dcoh_ahb_bridge.sv
rtl/dcoh_blocked_queue.sv
rtl/dcoh_clock_gate.sv
rtl/dcoh_csr.sv
rtl/dcoh_filter.sv
rtl/dcoh_l2_rx.sv
rtl/dcoh_l2_tx.sv
rtl/dcoh_line_buffer.sv
rtl/dcoh_link_rx.sv
rtl/dcoh_link_tx.sv
rtl/dcoh_reset_sync.sv
rtl/dcoh_rf_64x64.sv
rtl/dcoh_snoop_ctrl.sv
rtl/dcoh_sram_256x128.sv
rtl/dcoh_sync.sv
rtl/dcoh_tracker.sv
rtl/dcoh_turn.sv
models/ICGx2_ASAP7_75t_L.sv
models/INVx1_ASAP7_75t_L.sv
models/AO22x1_ASAP7_75t_L.sv
models/fakeram_256x128.sv
models/fakeregfile_64x64.sv
tb/dcoh_tb_pkg.sv
tb/dcoh_ref_model.sv
tb/dcoh_host_link.sv
tb/dcoh_l2_model.sv
tb/dcoh_ahb_master.sv
tb/dcoh_scoreboard.sv
tb/dcoh_tb.sv
tb/dcoh_lifetime_monitor.sv
tb/dcoh_filter_monitor.sv
tb/dcoh_pick_monitor.sv
