// Register banks of the RTL, one counter each, bound into their modules. A bank is the registers of one
// always_ff that share a clock and a load condition. Banks loaded on every edge carry the enable
// "every cycle", and their counts give the cycles and the share of edges at which the value changed.

// Clock generation and phase outputs
bind bsf_clock_gen bank_counter #(
  .BANK("phase_sync_sampled"), .CLOCK("clk_f"), .ENABLE("every cycle"),
  .FLOPS(1), .WIDTH(1)
) u_bank_phase_sync (
  .clk(clk_f_tree), .reset_n(clk_f_reset_n), .enable(1'b1), .value(phase_sync_sampled)
);

bind bsf_clock_gen bank_counter #(
  .BANK("replica_run, replica_h, replica_q"), .CLOCK("clk_f"), .ENABLE("every cycle"),
  .FLOPS(3), .WIDTH(3)
) u_bank_replica (
  .clk(clk_f_tree), .reset_n(clk_f_reset_n), .enable(1'b1), .value({replica_run, replica_h, replica_q})
);

bind bsf_clock_gen bank_counter #(
  .BANK("clk_h_phase, clk_q_phase"), .CLOCK("clk_f"), .ENABLE("every cycle"),
  .FLOPS(2), .WIDTH(2)
) u_bank_phase (
  .clk(clk_f_tree), .reset_n(clk_f_reset_n), .enable(1'b1), .value({clk_h_phase, clk_q_phase})
);

// Register file
bind bsf_apb_regs bank_counter #(
  .BANK("apb_pready, apb_pslverr, apb_prdata"), .CLOCK("pclk"), .ENABLE("every cycle"),
  .FLOPS(34), .WIDTH(34)
) u_bank_response (
  .clk(pclk), .reset_n(reset_n), .enable(1'b1), .value({apb_pready, apb_pslverr, apb_prdata})
);

bind bsf_apb_regs bank_counter #(
  .BANK("epoch_seen, underrun_total_held, frame_total_held"), .CLOCK("pclk"), .ENABLE("every cycle"),
  .FLOPS(33), .WIDTH(33)
) u_bank_totals (
  .clk(pclk), .reset_n(core_reset_n), .enable(1'b1),
  .value({epoch_seen, underrun_total_held, frame_total_held})
);

bind bsf_apb_regs bank_counter #(
  .BANK("underrun_base_held, frame_base_held"), .CLOCK("pclk"), .ENABLE("epoch_synced != epoch_seen"),
  .FLOPS(32), .WIDTH(32)
) u_bank_bases (
  .clk(pclk), .reset_n(core_reset_n), .enable(epoch_synced != epoch_seen),
  .value({underrun_base_held, frame_base_held})
);

bind bsf_apb_regs bank_counter #(
  .BANK("enable"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_CTRL"),
  .FLOPS(1), .WIDTH(1)
) u_bank_enable (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_CTRL), .value(enable)
);

bind bsf_apb_regs bank_counter #(
  .BANK("irq_enable"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_IRQ_ENABLE"),
  .FLOPS(4), .WIDTH(4)
) u_bank_irq_enable (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_IRQ_ENABLE),
  .value(irq_enable)
);

bind bsf_apb_regs bank_counter #(
  .BANK("stripe_start"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_STRIPE_START"),
  .FLOPS(32), .WIDTH(32)
) u_bank_stripe_start (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_STRIPE_START),
  .value(stripe_start)
);

bind bsf_apb_regs bank_counter #(
  .BANK("step"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_STEP"),
  .FLOPS(32), .WIDTH(32)
) u_bank_step (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_STEP), .value(step)
);

bind bsf_apb_regs bank_counter #(
  .BANK("row_pitch"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_ROW_PITCH"),
  .FLOPS(32), .WIDTH(32)
) u_bank_row_pitch (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_ROW_PITCH),
  .value(row_pitch)
);

bind bsf_apb_regs bank_counter #(
  .BANK("rows_per_count"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_ROWS_PER_COUNT"),
  .FLOPS(26), .WIDTH(26)
) u_bank_rows_per_count (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_ROWS_PER_COUNT),
  .value(rows_per_count)
);

bind bsf_apb_regs bank_counter #(
  .BANK("gain_p"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_GAIN_P"),
  .FLOPS(16), .WIDTH(16)
) u_bank_gain_p (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_GAIN_P), .value(gain_p)
);

bind bsf_apb_regs bank_counter #(
  .BANK("gain_i"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_GAIN_I"),
  .FLOPS(16), .WIDTH(16)
) u_bank_gain_i (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_GAIN_I), .value(gain_i)
);

bind bsf_apb_regs bank_counter #(
  .BANK("start_margin, back_margin"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_MARGINS"),
  .FLOPS(20), .WIDTH(20)
) u_bank_margins (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_MARGINS),
  .value({start_margin, back_margin})
);

bind bsf_apb_regs bank_counter #(
  .BANK("stripe_rows"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_STRIPE_ROWS"),
  .FLOPS(24), .WIDTH(24)
) u_bank_stripe_rows (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_STRIPE_ROWS),
  .value(stripe_rows)
);

bind bsf_apb_regs bank_counter #(
  .BANK("offset[0], offset[1]"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_OFFSET01"),
  .FLOPS(18), .WIDTH(18)
) u_bank_offset01 (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_OFFSET01),
  .value({offset[1], offset[0]})
);

bind bsf_apb_regs bank_counter #(
  .BANK("offset[2], offset[3]"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_OFFSET23"),
  .FLOPS(18), .WIDTH(18)
) u_bank_offset23 (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_OFFSET23),
  .value({offset[3], offset[2]})
);

bind bsf_apb_regs bank_counter #(
  .BANK("delay[0:7]"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_DELAY0"),
  .FLOPS(24), .WIDTH(24)
) u_bank_delay0 (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_DELAY0),
  .value(delay[7:0])
);

bind bsf_apb_regs bank_counter #(
  .BANK("delay[8:15]"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_DELAY1"),
  .FLOPS(24), .WIDTH(24)
) u_bank_delay1 (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_DELAY1),
  .value(delay[15:8])
);

bind bsf_apb_regs bank_counter #(
  .BANK("delay[16:23]"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_DELAY2"),
  .FLOPS(24), .WIDTH(24)
) u_bank_delay2 (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_DELAY2),
  .value(delay[23:16])
);

bind bsf_apb_regs bank_counter #(
  .BANK("delay[24:31]"), .CLOCK("pclk"), .ENABLE("write_strobe && word_address == ADDRESS_DELAY3"),
  .FLOPS(24), .WIDTH(24)
) u_bank_delay3 (
  .clk(pclk), .reset_n(reset_n), .enable(write_strobe && word_address == ADDRESS_DELAY3),
  .value(delay[31:24])
);

bind bsf_apb_regs bank_counter #(
  .BANK("status_previous"), .CLOCK("pclk"), .ENABLE("every cycle"),
  .FLOPS(4), .WIDTH(4)
) u_bank_status_previous (
  .clk(pclk), .reset_n(core_reset_n), .enable(1'b1), .value(status_previous)
);

bind bsf_apb_regs bank_counter #(
  .BANK("irq_status, irq"), .CLOCK("pclk"), .ENABLE("every cycle"),
  .FLOPS(5), .WIDTH(5)
) u_bank_irq (
  .clk(pclk), .reset_n(reset_n), .enable(1'b1), .value({irq_status, irq})
);

bind bsf_apb_regs bank_counter #(
  .BANK("snapshot_h, snapshot_q"), .CLOCK("pclk"), .ENABLE("commit_start"),
  .FLOPS(331), .WIDTH($bits(snapshot_h) + $bits(snapshot_q))
) u_bank_snapshot (
  .clk(pclk), .reset_n(1'b1), .enable(commit_start), .value({snapshot_h, snapshot_q})
);

bind bsf_apb_regs bank_counter #(
  .BANK("request, reload"), .CLOCK("pclk"),
  .ENABLE("commit_start || (!request && !acknowledge_synced && !reload_done_synced) || (request && acknowledge_synced)"),
  .FLOPS(2), .WIDTH(2)
) u_bank_request (
  .clk(pclk), .reset_n(core_reset_n),
  .enable(commit_start || (!request && !acknowledge_synced && !reload_done_synced) || (request && acknowledge_synced)),
  .value({request, reload})
);

// Configuration receiver
bind bsf_config_port bank_counter #(
  .BANK("acknowledge"), .CLOCK("clk_q"), .ENABLE("every cycle"),
  .FLOPS(1), .WIDTH(1)
) u_bank_acknowledge (
  .clk(clk_q), .reset_n(clk_q_reset_n), .enable(1'b1), .value(acknowledge)
);

bind bsf_config_port bank_counter #(
  .BANK("reload_done"), .CLOCK("clk_q"), .ENABLE("load"),
  .FLOPS(1), .WIDTH(1)
) u_bank_reload_done (
  .clk(clk_q), .reset_n(clk_q_reset_n), .enable(load), .value(reload_done)
);

bind bsf_config_port bank_counter #(
  .BANK("pending_h, pending_q"), .CLOCK("clk_q"), .ENABLE("load (request_synced && !acknowledge)"),
  .FLOPS(331), .WIDTH($bits(pending_h) + $bits(pending_q))
) u_bank_pending (
  .clk(clk_q), .reset_n(clk_q_reset_n), .enable(load), .value({pending_h, pending_q})
);

bind bsf_config_port bank_counter #(
  .BANK("config_h, staged_q"), .CLOCK("clk_h"), .ENABLE("apply_h"),
  .FLOPS(331), .WIDTH($bits(config_h) + $bits(staged_q))
) u_bank_config_h (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(apply_h), .value({config_h, staged_q})
);

bind bsf_config_port bank_counter #(
  .BANK("config_q"), .CLOCK("clk_q"), .ENABLE("apply_q"),
  .FLOPS(154), .WIDTH($bits(config_q))
) u_bank_config_q (
  .clk(clk_q), .reset_n(clk_q_reset_n), .enable(apply_q), .value(config_q)
);

// Estimator
bind bsf_estimator bank_counter #(
  .BANK("sample_valid, sample_position"), .CLOCK("clk_q"), .ENABLE("every cycle"),
  .FLOPS(33), .WIDTH(33)
) u_bank_sample (
  .clk(clk_q), .reset_n(reset_n), .enable(1'b1), .value({sample_valid, sample_position})
);

bind bsf_estimator bank_counter #(
  .BANK("state"), .CLOCK("clk_q"),
  .ENABLE("!stripe_open || state == IDLE || (state == ACQUIRE && sample_valid) || start_now"),
  .FLOPS(4), .WIDTH(2)
) u_bank_state (
  .clk(clk_q), .reset_n(reset_n),
  .enable(!stripe_open || state == IDLE || (state == ACQUIRE && sample_valid) || start_now), .value(state)
);

bind bsf_estimator bank_counter #(
  .BANK("position"), .CLOCK("clk_q"),
  .ENABLE("!stripe_open || (state == ACQUIRE && sample_valid) || state == TRACK || state == STREAM"),
  .FLOPS(48), .WIDTH($bits(position))
) u_bank_position (
  .clk(clk_q), .reset_n(reset_n),
  .enable(!stripe_open || (state == ACQUIRE && sample_valid) || state == TRACK || state == STREAM),
  .value(position)
);

bind bsf_estimator bank_counter #(
  .BANK("velocity"), .CLOCK("clk_q"), .ENABLE("!stripe_open || (state != IDLE && sample_valid)"),
  .FLOPS(28), .WIDTH($bits(velocity))
) u_bank_velocity (
  .clk(clk_q), .reset_n(reset_n), .enable(!stripe_open || (state != IDLE && sample_valid)), .value(velocity)
);

bind bsf_estimator bank_counter #(
  .BANK("nominal"), .CLOCK("clk_q"), .ENABLE("every cycle"),
  .FLOPS(48), .WIDTH($bits(nominal))
) u_bank_nominal (
  .clk(clk_q), .reset_n(reset_n), .enable(1'b1), .value(nominal)
);

bind bsf_estimator bank_counter #(
  .BANK("anchor"), .CLOCK("clk_q"), .ENABLE("!(stripe_open && streaming_next) || period_count == PERIOD_LAST"),
  .FLOPS(39), .WIDTH($bits(anchor))
) u_bank_anchor (
  .clk(clk_q), .reset_n(reset_n), .enable(!(stripe_open && streaming_next) || period_count == PERIOD_LAST),
  .value(anchor)
);

bind bsf_estimator bank_counter #(
  .BANK("period_count"), .CLOCK("clk_q"), .ENABLE("every cycle"),
  .FLOPS(9), .WIDTH(9)
) u_bank_period_count (
  .clk(clk_q), .reset_n(reset_n), .enable(1'b1), .value(period_count)
);

bind bsf_estimator bank_counter #(
  .BANK("stage_error, track_sign, track_rail, track_value, dfl_valid"), .CLOCK("clk_q"), .ENABLE("every cycle"),
  .FLOPS(63), .WIDTH($bits(stage_error) + $bits(track_value) + 3)
) u_bank_error (
  .clk(clk_q), .reset_n(reset_n), .enable(1'b1), .value({stage_error, track_sign, track_rail, track_value, dfl_valid})
);

bind bsf_estimator bank_counter #(
  .BANK("frame_seen"), .CLOCK("clk_q"), .ENABLE("every cycle"),
  .FLOPS(1), .WIDTH(1)
) u_bank_frame_seen (
  .clk(clk_q), .reset_n(reset_n), .enable(1'b1), .value(frame_seen)
);

// Bitmap input
bind bsf_bitmap_in bank_counter #(
  .BANK("row_valid, second_valid, stripe_limit, rows_accepted, bm_ready"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(51), .WIDTH(51)
) u_bank_control (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1),
  .value({row_valid, second_valid, stripe_limit, rows_accepted, bm_ready})
);

bind bsf_bitmap_in bank_counter #(
  .BANK("row_data"), .CLOCK("clk_h"), .ENABLE("second_valid ? write_go : accept & (~row_valid | write_go)"),
  .FLOPS(128), .WIDTH(128)
) u_bank_row_data (
  .clk(clk_h), .reset_n(1'b1), .enable(second_valid ? write_go : accept & (~row_valid | write_go)),
  .value(row_data)
);

bind bsf_bitmap_in bank_counter #(
  .BANK("second_data"), .CLOCK("clk_h"), .ENABLE("accept & row_valid & ~write_go & ~second_valid"),
  .FLOPS(128), .WIDTH(128)
) u_bank_second_data (
  .clk(clk_h), .reset_n(1'b1), .enable(accept & row_valid & ~write_go & ~second_valid), .value(second_data)
);

// Stripe buffer control
bind bsf_stripe_buffer bank_counter #(
  .BANK("error_row, error_fraction, error_saturated, error_stamp"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(48), .WIDTH(48)
) u_bank_error_capture (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1),
  .value({error_row, error_fraction, error_saturated, error_stamp})
);

bind bsf_stripe_buffer bank_counter #(
  .BANK("state, slot_index, streaming, stripe_open, slot_overhead, slot_row, stripe_first, frame_toggle, config_apply_h"),
  .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(20), .WIDTH(18)
) u_bank_sequencer (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1),
  .value({state, slot_index, streaming, stripe_open, slot_overhead, slot_row, stripe_first, frame_toggle,
          config_apply_h})
);

bind bsf_stripe_buffer bank_counter #(
  .BANK("row_index, row_lead, rows_written, row_written"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(74), .WIDTH(74)
) u_bank_counts (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1), .value({row_index, row_lead, rows_written, row_written})
);

bind bsf_stripe_buffer bank_counter #(
  .BANK("writer_limit, read_row, even_address, read_window"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(134), .WIDTH($bits(writer_limit) + $bits(read_row) + $bits(even_address) + $bits(read_window))
) u_bank_window (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1), .value({writer_limit, read_row, even_address, read_window})
);

bind bsf_stripe_buffer bank_counter #(
  .BANK("late_start, stale, err_sat, underrun"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(4), .WIDTH(4)
) u_bank_sticky (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1), .value({late_start, stale, err_sat, underrun})
);

bind bsf_stripe_buffer bank_counter #(
  .BANK("header_first, header_last, header_flags, header_stamp"), .CLOCK("clk_h"), .ENABLE("slot_overhead"),
  .FLOPS(38), .WIDTH(38)
) u_bank_header (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(slot_overhead),
  .value({header_first, header_last, header_flags, header_stamp})
);

bind bsf_stripe_buffer bank_counter #(
  .BANK("tag_valid, tag_overhead, tag_underrun"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(12), .WIDTH(12)
) u_bank_tags (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1), .value({tag_valid, tag_overhead, tag_underrun})
);

// Groups
bind bsf_group bank_counter #(
  .BANK("launch_read_even, launch_read_odd, launch_write_even, launch_write_odd"), .CLOCK("clk_h fall"),
  .ENABLE("every cycle"), .FLOPS(4), .WIDTH(4), .FALLING(1'b1)
) u_bank_launch_enables (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1),
  .value({launch_read_even, launch_read_odd, launch_write_even, launch_write_odd})
);

bind bsf_group bank_counter #(
  .BANK("launch_even_address, launch_odd_address, launch_write_address, launch_write_data"), .CLOCK("clk_h fall"),
  .ENABLE("every cycle"), .FLOPS(59), .WIDTH(59), .FALLING(1'b1)
) u_bank_launch (
  .clk(clk_h), .reset_n(1'b1), .enable(1'b1),
  .value({launch_even_address, launch_odd_address, launch_write_address, launch_write_data})
);

bind bsf_group bank_counter #(
  .BANK("memory_select, capture_select"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(8), .WIDTH(8)
) u_bank_select (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1), .value({memory_select, capture_select})
);

bind bsf_group bank_counter #(
  .BANK("memory_fraction, capture_fraction"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(12), .WIDTH(12)
) u_bank_fraction (
  .clk(clk_h), .reset_n(1'b1), .enable(1'b1), .value({memory_fraction, capture_fraction})
);

bind bsf_group bank_counter #(
  .BANK("even_word, odd_word"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(64), .WIDTH(64)
) u_bank_capture (
  .clk(clk_h), .reset_n(1'b1), .enable(1'b1), .value({even_word, odd_word})
);

bind bsf_group bank_counter #(
  .BANK("lane_dose"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(32), .WIDTH(32)
) u_bank_lane_dose (
  .clk(clk_h), .reset_n(1'b1), .enable(1'b1), .value(lane_dose)
);

// Skew FIFOs
bind bsf_skew bank_counter #(
  .BANK("stage"), .CLOCK("clk_h"), .ENABLE("shift"),
  .FLOPS(768), .WIDTH($bits(stage))
) u_bank_stage (
  .clk(clk_h), .reset_n(1'b1), .enable(shift), .value(stage)
);

bind bsf_skew bank_counter #(
  .BANK("filled"), .CLOCK("clk_h"), .ENABLE("clear || shift"),
  .FLOPS(6), .WIDTH($bits(filled))
) u_bank_filled (
  .clk(clk_h), .reset_n(1'b1), .enable(clear || shift), .value(filled)
);

// One always_ff of three flops in each column, all loaded by the same enable; the count stands for all 32
bind bsf_skew bank_counter #(
  .BANK("g_column[0:31].tap"), .CLOCK("clk_h"), .ENABLE("load"),
  .FLOPS(96), .WIDTH(1)
) u_bank_tap (
  .clk(clk_h), .reset_n(1'b1), .enable(load), .value(1'b0)
);

// Link packer
bind bsf_link_packer bank_counter #(
  .BANK("frame_number"), .CLOCK("clk_h"), .ENABLE("slot.valid && slot.overhead"),
  .FLOPS(16), .WIDTH(16)
) u_bank_frame_number (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(slot.valid && slot.overhead), .value(frame_number)
);

bind bsf_link_packer bank_counter #(
  .BANK("frame_underruns"), .CLOCK("clk_h"),
  .ENABLE("slot.valid && (slot.overhead || slot.underrun && frame_underruns != 8'hFF)"),
  .FLOPS(8), .WIDTH(8)
) u_bank_frame_underruns (
  .clk(clk_h), .reset_n(clk_h_reset_n),
  .enable(slot.valid && (slot.overhead || slot.underrun && frame_underruns != 8'hFF)), .value(frame_underruns)
);

bind bsf_link_packer bank_counter #(
  .BANK("staged_valid, staged_overhead, staged_first"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(3), .WIDTH(3)
) u_bank_staged_tags (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1), .value({staged_valid, staged_overhead, staged_first})
);

bind bsf_link_packer bank_counter #(
  .BANK("staged_payload"), .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(128), .WIDTH(128)
) u_bank_staged_payload (
  .clk(clk_h), .reset_n(1'b1), .enable(1'b1), .value(staged_payload)
);

bind bsf_link_packer bank_counter #(
  .BANK("stripe_seen, underrun_count, underrun_total, frame_total, underrun_total_gray, frame_total_gray"),
  .CLOCK("clk_h"), .ENABLE("every cycle"),
  .FLOPS(79), .WIDTH(81)
) u_bank_counters (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(1'b1),
  .value({stripe_seen, underrun_count, underrun_total, frame_total, underrun_total_gray, frame_total_gray})
);

bind bsf_link_packer bank_counter #(
  .BANK("stripe_epoch, underrun_base, frame_base"), .CLOCK("clk_h"), .ENABLE("stripe_begin"),
  .FLOPS(33), .WIDTH(33)
) u_bank_bases (
  .clk(clk_h), .reset_n(clk_h_reset_n), .enable(stripe_begin), .value({stripe_epoch, underrun_base, frame_base})
);

bind bsf_link_packer bank_counter #(
  .BANK("captured_valid, captured_overhead, captured_first"), .CLOCK("clk_f"), .ENABLE("capture_phase"),
  .FLOPS(3), .WIDTH(3)
) u_bank_captured_tags (
  .clk(clk_f), .reset_n(clk_f_reset_n), .enable(capture_phase),
  .value({captured_valid, captured_overhead, captured_first})
);

bind bsf_link_packer bank_counter #(
  .BANK("captured_payload"), .CLOCK("clk_f"), .ENABLE("capture_phase"),
  .FLOPS(128), .WIDTH(128)
) u_bank_captured_payload (
  .clk(clk_f), .reset_n(1'b1), .enable(capture_phase), .value(captured_payload)
);

bind bsf_link_packer bank_counter #(
  .BANK("crc, crc_term_valid, crc_term_restart"), .CLOCK("clk_f"), .ENABLE("every cycle"),
  .FLOPS(34), .WIDTH(34)
) u_bank_crc (
  .clk(clk_f), .reset_n(clk_f_reset_n), .enable(1'b1), .value({crc, crc_term_valid, crc_term_restart})
);

bind bsf_link_packer bank_counter #(
  .BANK("crc_term"), .CLOCK("clk_f"), .ENABLE("every cycle"),
  .FLOPS(32), .WIDTH(32)
) u_bank_crc_term (
  .clk(clk_f), .reset_n(1'b1), .enable(1'b1), .value(crc_term)
);

bind bsf_link_packer bank_counter #(
  .BANK("lnk_data, lnk_valid, lnk_sof"), .CLOCK("clk_f"), .ENABLE("every cycle"),
  .FLOPS(66), .WIDTH(66)
) u_bank_link (
  .clk(clk_f), .reset_n(clk_f_reset_n), .enable(1'b1), .value({lnk_data, lnk_valid, lnk_sof})
);
