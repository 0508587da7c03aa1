// Every clock gate of the RTL against its bank's load condition as the specification states it
// (Judith-BSF specification, Power): a write to the register's address, a commit start, a changed
// epoch, a load, an apply, a held head, an overhead slot or an underrun, a stripe start, the capture
// phase, and, where the bank has a reset, that reset

// Register file
bind bsf_apb_regs gate_edges #(.BANK("u_regs stripe_start"), .GATES(4)) u_gates_stripe_start (
  .test_enable(test_enable), .allowed(!reset_n || (write_strobe && word_address == 12'h040)),
  .clk_gated({g_stripe_start_gate[3].clk_gated, g_stripe_start_gate[2].clk_gated,
              g_stripe_start_gate[1].clk_gated, g_stripe_start_gate[0].clk_gated})
);
bind bsf_apb_regs gate_edges #(.BANK("u_regs step"), .GATES(4)) u_gates_step (
  .test_enable(test_enable), .allowed(!reset_n || (write_strobe && word_address == 12'h044)),
  .clk_gated({g_step_gate[3].clk_gated, g_step_gate[2].clk_gated, g_step_gate[1].clk_gated,
              g_step_gate[0].clk_gated})
);
bind bsf_apb_regs gate_edges #(.BANK("u_regs margins"), .GATES(3)) u_gates_margins (
  .test_enable(test_enable), .allowed(!reset_n || (write_strobe && word_address == 12'h058)),
  .clk_gated({g_margins_gate[2].clk_gated, g_margins_gate[1].clk_gated, g_margins_gate[0].clk_gated})
);
bind bsf_apb_regs gate_edges #(.BANK("u_regs offsets"), .GATES(6)) u_gates_offsets (
  .test_enable(test_enable),
  .allowed(!reset_n || (write_strobe && (word_address == 12'h060 || word_address == 12'h064))),
  .clk_gated({g_offset_gate[5].clk_gated, g_offset_gate[4].clk_gated, g_offset_gate[3].clk_gated,
              g_offset_gate[2].clk_gated, g_offset_gate[1].clk_gated, g_offset_gate[0].clk_gated})
);
bind bsf_apb_regs gate_edges #(.BANK("u_regs snapshot_h"), .GATES(1)) u_gates_snapshot (
  .test_enable(test_enable), .allowed(commit_start), .clk_gated(g_snapshot_h_gate[0].clk_gated)
);
bind bsf_apb_regs gate_edges #(.BANK("u_regs bases"), .GATES(4)) u_gates_bases (
  .test_enable(test_enable), .allowed(!core_clear_n || epoch_synced != epoch_seen),
  .clk_gated({g_underrun_base_gate[1].clk_gated, g_underrun_base_gate[0].clk_gated,
              g_frame_base_gate[1].clk_gated, g_frame_base_gate[0].clk_gated})
);

// Configuration port
bind bsf_config_port gate_edges #(.BANK("u_config pending"), .GATES(2)) u_gates_pending (
  .test_enable(test_enable), .allowed(!clk_q_reset_n || (request_synced && !acknowledge)),
  .clk_gated({g_pending_h_gate[0].clk_gated, g_pending_q_gate[0].clk_gated})
);
bind bsf_config_port gate_edges #(.BANK("u_config clk_h part"), .GATES(2)) u_gates_config_h (
  .test_enable(test_enable), .allowed(!clk_h_reset_n || apply_h),
  .clk_gated({g_config_h_gate[0].clk_gated, g_staged_q_gate[0].clk_gated})
);
bind bsf_config_port gate_edges #(.BANK("u_config config_q"), .GATES(1)) u_gates_config_q (
  .test_enable(test_enable), .allowed(!clk_q_reset_n || apply_q), .clk_gated(g_config_q_gate[0].clk_gated)
);

// Datapath
bind bsf_bitmap_in gate_edges #(.BANK("u_bitmap second entry"), .GATES(1)) u_gates_second (
  .test_enable(test_enable), .allowed(accept && row_valid && !write_go && !second_valid),
  .clk_gated(g_second_data_gate[0].clk_gated)
);
bind bsf_skew gate_edges #(.BANK("u_skew taps"), .GATES(1)) u_gates_taps (
  .test_enable(test_enable), .allowed(load), .clk_gated(g_tap_gate[0].clk_gated)
);
bind bsf_stripe_buffer gate_edges #(.BANK("u_buffer header"), .GATES(5)) u_gates_header (
  .test_enable(test_enable), .allowed(!clk_h_reset_n || slot_overhead),
  .clk_gated({g_header_gate[4].clk_gated, g_header_gate[3].clk_gated, g_header_gate[2].clk_gated,
              g_header_gate[1].clk_gated, g_header_gate[0].clk_gated})
);
bind bsf_link_packer gate_edges #(.BANK("u_packer frame counts"), .GATES(3)) u_gates_frame (
  .test_enable(test_enable),
  .allowed(!clk_h_reset_n || (slot.valid && (slot.overhead || (slot.underrun && frame_underruns != 8'hFF)))),
  .clk_gated({g_frame_gate[2].clk_gated, g_frame_gate[1].clk_gated, g_frame_gate[0].clk_gated})
);
bind bsf_link_packer gate_edges #(.BANK("u_packer bases"), .GATES(4)) u_gates_bases (
  .test_enable(test_enable), .allowed(!clk_h_reset_n || (stripe_open && !stripe_seen)),
  .clk_gated({g_underrun_base_gate[1].clk_gated, g_underrun_base_gate[0].clk_gated,
              g_frame_base_gate[1].clk_gated, g_frame_base_gate[0].clk_gated})
);
bind bsf_link_packer gate_edges #(.BANK("u_packer capture payload"), .GATES(1)) u_gates_capture (
  .test_enable(test_enable), .allowed(capture_phase), .clk_gated(g_captured_gate[0].clk_gated)
);
