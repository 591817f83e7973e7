// Uaru-FEC: staircase decoder slice. Six boundaries stay in twelve banks,
// the locator units sweep them, the crossbar applies every flip to the
// crossing component, and the flips leave on the retire port, spilled
// record entries as they come and the rest with the oldest boundary's walk.
// Scan is inserted after synthesis, so the scan ports are only tied off here.
module uaru_fec #(
  parameter int LOCATORS = 4,
  parameter int QUEUE_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [63:0] ing_data,
  input  logic        ing_first,
  input  logic        ing_last,
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [47:0] ret_data,
  input  logic        test_clk,
  input  logic        test_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic        scan_phase,
  output logic        bist_done,
  output logic [11:0] bist_fail
);

  localparam int SOURCE_WIDTH = $clog2(LOCATORS + 2);
  localparam bit SLOT_FROM_TASK = (LOCATORS >= 6);

  assign scan_out = '0;

  // Clocks and reset
  // Each unit takes the group clock that the clocking document gives it
  // (Clocking, test modes and resets, section Group clocks of the units), so
  // that the four shift groups start balanced and the scan stage moves nothing.

  logic [3:0] test_enable;
  logic       clk_enable;
  logic [3:0] group_clk;
  logic       reset_sync;
  logic       rst;

  uaru_shift_clock_divider u_shift_clock_divider (
    .test_clk(test_clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_enable(test_enable),
    .scan_phase(scan_phase)
  );

  uaru_capture_clock u_capture_clock (
    .clk(clk),
    .test_rst_n(test_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_enable(clk_enable)
  );

  for (genvar g = 0; g < 4; g++) begin : g_group
    uaru_clock_mux u_group_clock (
      .clk(clk),
      .test_clk(test_clk),
      .test_mode(test_mode),
      .clk_enable(clk_enable),
      .test_enable(test_enable[g]),
      .gclk(group_clk[g])
    );
  end

  uaru_sync u_reset_sync (
    .clk(group_clk[0]),
    .d(rst_n),
    .q(reset_sync)
  );

  assign rst = ~reset_sync;

  // Ingest

  logic [15:0] epoch_cap;
  logic        header_pending;
  logic [15:0] header_boundary;
  logic        header_zero;
  logic        admit;
  logic [2:0]  ingest_slot;
  logic        flush_request;
  logic        window_empty;
  logic        ingest_done;
  logic        ingest_abort;
  logic        write_valid;
  logic [2:0]  write_slot;
  logic [7:0]  write_address;
  logic [30:0] write_even;
  logic [30:0] write_odd;
  logic        bist_start;
  logic        bist_active;
  logic [1:0]  malformed;

  uaru_ingest u_ingest (
    .clk(group_clk[2]),
    .rst(rst),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_first(ing_first),
    .ing_last(ing_last),
    .epoch_cap(epoch_cap),
    .header_pending(header_pending),
    .header_boundary(header_boundary),
    .header_zero(header_zero),
    .admit(admit),
    .admit_slot(ingest_slot),
    .flush_request(flush_request),
    .window_empty(window_empty),
    .ingest_done(ingest_done),
    .ingest_abort(ingest_abort),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_address(write_address),
    .write_even(write_even),
    .write_odd(write_odd),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .malformed(malformed)
  );

  // Sweep and epoch control

  logic [LOCATORS-1:0][2:0]  unit_slot;
  logic [LOCATORS-1:0][3:0]  unit_bank;
  logic [LOCATORS-1:0]       unit_request_valid;
  logic [LOCATORS-1:0][7:0]  unit_request_address;
  logic [LOCATORS-1:0]       unit_request_generation;
  logic [LOCATORS-1:0]       unit_request_blocked;
  logic [LOCATORS-1:0]       unit_response_valid;
  logic [LOCATORS-1:0]       unit_response_refused;
  logic [LOCATORS-1:0]       unit_response_generation;
  logic [LOCATORS-1:0][63:0] unit_word;
  logic [LOCATORS-1:0]       advance;
  logic [LOCATORS-1:0]       unit_reject;
  logic [LOCATORS-1:0]       in_valid;
  logic [LOCATORS-1:0][8:0]  in_component;
  logic [LOCATORS-1:0]       in_zero_start;
  logic [LOCATORS-1:0]       in_carried;
  logic [LOCATORS-1:0]       unit_held;
  logic [5:0]                slot_carried;
  logic [11:0]                   bank_quiet;
  logic [11:0]                   bank_update_push;
  logic [11:0]                   bank_update_written;
  logic [11:0]                   bank_update_empty;
  logic [11:0]                   update_carry;
  logic [11:0][SOURCE_WIDTH-1:0] update_poster;
  logic                      posting_idle;
  logic                      carry_start;
  logic [2:0]                carry_source;
  logic [2:0]                carry_target;
  logic                      carry_busy;
  logic                      retire_start;
  logic [2:0]                retire_slot;
  logic [15:0]               retire_boundary;
  logic                      retire_last;
  logic                      retire_done;
  logic                      cut_valid;
  logic [3:0]                cut_count;
  logic [10:0]               repeat_rejected;
  logic [5:0]                keep_previous;
  logic [5:0]                keep_next;
  logic [5:0]                swept;

  logic [LOCATORS-1:0]           out_valid;
  logic [LOCATORS-1:0][2:0]      out_slot;
  logic [LOCATORS-1:0][8:0]      out_component;
  logic [LOCATORS-1:0]           out_decoded;
  logic [LOCATORS-1:0]           out_commit;
  logic [LOCATORS-1:0]           out_reject;
  logic [LOCATORS-1:0][31:0]     out_record;
  logic [LOCATORS-1:0][1:0]      out_flip_count;
  logic [LOCATORS-1:0][2:0][9:0] out_flip_position;
  logic [LOCATORS-1:0][1:0]      out_spill_count;
  logic [LOCATORS-1:0][2:0][9:0] out_spill_position;
  logic [LOCATORS-1:0][31:0]     out_update_previous;
  logic [LOCATORS-1:0][31:0]     out_update_next;

  uaru_sweep #(
    .LOCATORS(LOCATORS)
  ) u_sweep (
    .clk(group_clk[0]),
    .rst(rst),
    .header_pending(header_pending),
    .header_boundary(header_boundary),
    .header_zero(header_zero),
    .flush_request(flush_request),
    .ingest_done(ingest_done),
    .ingest_abort(ingest_abort),
    .epoch_cap(epoch_cap),
    .admit(admit),
    .ingest_slot(ingest_slot),
    .window_empty(window_empty),
    .unit_slot(unit_slot),
    .unit_bank(unit_bank),
    .unit_request_valid(unit_request_valid),
    .unit_request_address(unit_request_address),
    .unit_request_generation(unit_request_generation),
    .unit_request_blocked(unit_request_blocked),
    .unit_response_valid(unit_response_valid),
    .unit_response_refused(unit_response_refused),
    .unit_response_generation(unit_response_generation),
    .advance(advance),
    .out_valid(out_valid),
    .in_valid(in_valid),
    .in_component(in_component),
    .in_zero_start(in_zero_start),
    .in_carried(in_carried),
    .unit_held(unit_held),
    .unit_reject(unit_reject),
    .unit_reject_slot(out_slot),
    .slot_carried(slot_carried),
    .unit_posting_idle(posting_idle),
    .bank_quiet(bank_quiet),
    .bank_update_push(bank_update_push),
    .bank_update_carry(update_carry),
    .bank_update_written(bank_update_written),
    .bank_update_empty(bank_update_empty),
    .carry_start(carry_start),
    .carry_source(carry_source),
    .carry_target(carry_target),
    .carry_busy(carry_busy),
    .retire_start(retire_start),
    .retire_slot(retire_slot),
    .retire_boundary(retire_boundary),
    .retire_last(retire_last),
    .retire_done(retire_done),
    .cut_valid(cut_valid),
    .cut_count(cut_count),
    .repeat_rejected(repeat_rejected),
    .keep_previous(keep_previous),
    .keep_next(keep_next),
    .swept(swept)
  );

  // Locator units

  logic [LOCATORS-1:0] spill_load;
  logic [LOCATORS-1:0] spill_busy;
  logic [LOCATORS-1:0] spill_free;
  logic [LOCATORS-1:0] spill_hold_request;

  for (genvar u = 0; u < LOCATORS; u++) begin : g_spill_load
    assign spill_hold_request[u] = out_commit[u] & (out_spill_count[u] != 2'd0);
    assign spill_load[u] = spill_hold_request[u] & advance[u];
    // Stage 8 only moves together with the output stage, whose spill then
    // loads the register, so the advance is left out of this term
    assign spill_free[u] = ~spill_busy[u] & ~spill_hold_request[u];
  end

  for (genvar u = 0; u < LOCATORS; u++) begin : g_locator
    uaru_locator u_locator (
      .clk(group_clk[u % 4]),
      .rst(rst),
      .advance(advance[u]),
      .in_valid(in_valid[u]),
      .in_slot(unit_slot[u]),
      .in_component(in_component[u]),
      .in_zero_start(in_zero_start[u]),
      .in_carried(in_carried[u]),
      .in_word(unit_word[u]),
      .in_spill_free(spill_free[u]),
      .out_valid(out_valid[u]),
      .out_slot(out_slot[u]),
      .out_component(out_component[u]),
      .out_decoded(out_decoded[u]),
      .out_commit(out_commit[u]),
      .out_reject(out_reject[u]),
      .out_record(out_record[u]),
      .out_flip_count(out_flip_count[u]),
      .out_flip_position(out_flip_position[u]),
      .out_spill_count(out_spill_count[u]),
      .out_spill_position(out_spill_position[u]),
      .out_update_previous(out_update_previous[u]),
      .out_update_next(out_update_next[u])
    );
  end

  // Carry-in

  logic                carry_request_valid;
  logic [3:0]          carry_request_bank;
  logic [7:0]          carry_request_address;
  logic                carry_request_generation;
  logic                carry_request_blocked;
  logic                carry_response_valid;
  logic                carry_response_refused;
  logic                carry_response_generation;
  logic [31:0]         carry_record;
  logic [2:0]          carry_post_target_slot;
  logic [1:0]          carry_post_valid;
  logic [1:0][7:0]     carry_post_address;
  logic [1:0][30:0]    carry_post_delta;
  logic [1:0]          carry_post_room;

  uaru_carry u_carry (
    .clk(group_clk[2]),
    .rst(rst),
    .scan_en(scan_en),
    .start(carry_start),
    .source_slot(carry_source),
    .target_slot(carry_target),
    .request_valid(carry_request_valid),
    .request_bank(carry_request_bank),
    .request_address(carry_request_address),
    .request_generation(carry_request_generation),
    .request_blocked(carry_request_blocked),
    .response_valid(carry_response_valid),
    .response_refused(carry_response_refused),
    .response_generation(carry_response_generation),
    .record(carry_record),
    .post_target_slot(carry_post_target_slot),
    .post_valid(carry_post_valid),
    .post_address(carry_post_address),
    .post_delta(carry_post_delta),
    .post_room(carry_post_room),
    .busy(carry_busy)
  );

  // Spill queue
  // Each unit's register runs on the group clock of its unit, and the head
  // and turns on group 2, which keeps the shift groups balanced.

  logic [LOCATORS-1:0] unit_clk;
  logic                spill_valid;
  logic                spill_urgent;
  logic [2:0]          spill_slot;
  logic [8:0]          spill_component;
  logic [9:0]          spill_position;
  logic                spill_take;
  logic [5:0]          spill_pending;

  for (genvar u = 0; u < LOCATORS; u++) begin : g_unit_clock
    assign unit_clk[u] = group_clk[u % 4];
  end

  uaru_spill #(
    .LOCATORS(LOCATORS)
  ) u_spill (
    .clk(group_clk[2]),
    .unit_clk(unit_clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(spill_load),
    .load_slot(out_slot),
    .load_component(out_component),
    .load_count(out_spill_count),
    .load_position(out_spill_position),
    .hold_request(spill_hold_request),
    .busy(spill_busy),
    .held(unit_held),
    .entry_valid(spill_valid),
    .entry_urgent(spill_urgent),
    .entry_slot(spill_slot),
    .entry_component(spill_component),
    .entry_position(spill_position),
    .entry_take(spill_take),
    .pending_slot(spill_pending)
  );

  // A spilled entry at p >= 512 comes only from a carried boundary, and a
  // unit with a mandatory spill stays put while its register is loaded
  for (genvar u = 0; u < LOCATORS; u++) begin : g_spill_check
    for (genvar i = 0; i < 3; i++) begin : g_entry
      assert property (@(posedge group_clk[0]) disable iff (rst !== 1'b0)
        (spill_load[u] & (2'(i) < out_spill_count[u]) & out_spill_position[u][i][9]) |-> slot_carried[out_slot[u]]);
    end
    assert property (@(posedge group_clk[0]) disable iff (rst !== 1'b0)
      (spill_hold_request[u] & spill_busy[u]) |-> ~advance[u]);
  end

  // Retire

  logic        retire_request_valid;
  logic [3:0]  retire_request_bank;
  logic [7:0]  retire_request_address;
  logic        retire_request_generation;
  logic        retire_request_blocked;
  logic        retire_response_valid;
  logic        retire_response_refused;
  logic        retire_response_generation;
  logic [31:0] retire_record;

  uaru_retire #(
    .LOCATORS(LOCATORS)
  ) u_retire (
    .clk(group_clk[1]),
    .rst(rst),
    .scan_en(scan_en),
    .start(retire_start),
    .slot(retire_slot),
    .boundary(retire_boundary),
    .last_of_stream(retire_last),
    .done(retire_done),
    .request_valid(retire_request_valid),
    .request_bank(retire_request_bank),
    .request_address(retire_request_address),
    .request_generation(retire_request_generation),
    .request_blocked(retire_request_blocked),
    .response_valid(retire_response_valid),
    .response_refused(retire_response_refused),
    .response_generation(retire_response_generation),
    .record(retire_record),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_data(ret_data),
    .unit_reject(unit_reject),
    .repeat_rejected(repeat_rejected),
    .cut_valid(cut_valid),
    .cut_count(cut_count),
    .malformed(malformed),
    .spill_valid(spill_valid),
    .spill_urgent(spill_urgent),
    .spill_slot(spill_slot),
    .spill_component(spill_component),
    .spill_position(spill_position),
    .spill_take(spill_take),
    .spill_pending(spill_pending)
  );

  // Crossbar

  logic [11:0]                   bank_access_valid;
  logic [11:0]                   bank_access_write;
  logic [11:0][7:0]              bank_access_address;
  logic [11:0][31:0]             bank_access_record;
  logic [11:0][SOURCE_WIDTH-1:0] bank_access_source;
  logic [11:0]                   bank_access_generation;
  logic [11:0][7:0]              bank_update_address;
  logic [11:0][30:0]             bank_update_delta;
  logic [11:0]                   bank_update_room;
  logic [11:0]                   bank_port_reserved;
  logic [11:0][63:0]             bank_read_data;
  logic [11:0]                   bank_response_valid;
  logic [11:0]                   bank_response_refused;
  logic [11:0][SOURCE_WIDTH-1:0] bank_response_source;
  logic [11:0]                   bank_response_generation;
  logic [11:0]                   bank_update_uncontended;
  logic [11:0]                   update_fresh;
  logic                          units_posting_idle;

  // Lanes of units 0 and 2 on group 3, the others on the group of their unit
  logic [LOCATORS-1:0]           lane_clk;

  for (genvar u = 0; u < LOCATORS; u++) begin : g_lane_clock
    if (u == 0 || u == 2) begin : g_shared
      assign lane_clk[u] = group_clk[3];
    end else begin : g_own
      assign lane_clk[u] = group_clk[u % 4];
    end
  end

  uaru_crossbar #(
    .LOCATORS(LOCATORS),
    .SOURCE_WIDTH(SOURCE_WIDTH),
    .SLOT_FROM_TASK(SLOT_FROM_TASK)
  ) u_crossbar (
    .clk(group_clk[0]),
    .lane_clk(lane_clk),
    .rst(rst),
    .scan_en(scan_en),
    .keep_previous(keep_previous),
    .keep_next(keep_next),
    .swept(swept),
    .unit_slot(unit_slot),
    .unit_bank(unit_bank),
    .unit_request_valid(unit_request_valid),
    .unit_request_address(unit_request_address),
    .unit_request_generation(unit_request_generation),
    .unit_request_blocked(unit_request_blocked),
    .unit_response_valid(unit_response_valid),
    .unit_response_refused(unit_response_refused),
    .unit_response_generation(unit_response_generation),
    .unit_word(unit_word),
    .out_valid(out_valid),
    .out_slot(out_slot),
    .out_component(out_component),
    .out_commit(out_commit),
    .out_reject(out_reject),
    .out_record(out_record),
    .out_flip_count(out_flip_count),
    .out_flip_position(out_flip_position),
    .out_update_previous(out_update_previous),
    .out_update_next(out_update_next),
    .unit_held(unit_held),
    .advance(advance),
    .unit_reject(unit_reject),
    .carry_request_valid(carry_request_valid),
    .carry_request_bank(carry_request_bank),
    .carry_request_address(carry_request_address),
    .carry_request_generation(carry_request_generation),
    .carry_request_blocked(carry_request_blocked),
    .carry_response_valid(carry_response_valid),
    .carry_response_refused(carry_response_refused),
    .carry_response_generation(carry_response_generation),
    .carry_record(carry_record),
    .carry_target_slot(carry_post_target_slot),
    .carry_post_valid(carry_post_valid),
    .carry_post_address(carry_post_address),
    .carry_post_delta(carry_post_delta),
    .carry_post_room(carry_post_room),
    .retire_request_valid(retire_request_valid),
    .retire_request_bank(retire_request_bank),
    .retire_request_address(retire_request_address),
    .retire_request_generation(retire_request_generation),
    .retire_request_blocked(retire_request_blocked),
    .retire_response_valid(retire_response_valid),
    .retire_response_refused(retire_response_refused),
    .retire_response_generation(retire_response_generation),
    .retire_record(retire_record),
    .bank_access_valid(bank_access_valid),
    .bank_access_write(bank_access_write),
    .bank_access_address(bank_access_address),
    .bank_access_record(bank_access_record),
    .bank_access_source(bank_access_source),
    .bank_access_generation(bank_access_generation),
    .bank_update_push(bank_update_push),
    .bank_update_address(bank_update_address),
    .bank_update_delta(bank_update_delta),
    .bank_update_room(bank_update_room),
    .bank_port_reserved(bank_port_reserved),
    .bank_read_data(bank_read_data),
    .bank_response_valid(bank_response_valid),
    .bank_response_refused(bank_response_refused),
    .bank_response_source(bank_response_source),
    .bank_response_generation(bank_response_generation),
    .units_posting_idle(units_posting_idle),
    .update_fresh(update_fresh),
    .update_poster(update_poster)
  );

  assign posting_idle = units_posting_idle;

  for (genvar b = 0; b < 12; b++) begin : g_update_carry
    assign update_carry[b] = (update_poster[b] == SOURCE_WIDTH'(LOCATORS));
  end

  // Memory BIST

  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_address;
  logic [63:0] bist_wdata;

  // Memory BIST sits on group 3, which keeps the four shift groups within 2% of each other
  // with the epoch rules' registers on group 0
  uaru_mbist u_mbist (
    .clk(group_clk[3]),
    .rst(rst),
    .start(bist_start),
    .active(bist_active),
    .mem_ce(bist_ce),
    .mem_we(bist_we),
    .mem_addr(bist_address),
    .mem_wdata(bist_wdata),
    .mem_rdata(bank_read_data),
    .done(bist_done),
    .fail(bist_fail)
  );

  // Banks

  for (genvar b = 0; b < 12; b++) begin : g_bank
    logic        ingest_write;
    logic [30:0] ingest_syndrome;

    assign ingest_write = write_valid & (write_slot == 3'(b / 2));
    assign ingest_syndrome = b[0] ? write_odd : write_even;

    uaru_bank #(
      .QUEUE_DEPTH(QUEUE_DEPTH),
      .SOURCE_WIDTH(SOURCE_WIDTH),
      .CARRY_SOURCE(LOCATORS)
    ) u_bank (
      .clk(group_clk[b / 3]),
      .rst(rst),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .access_valid(bank_access_valid[b]),
      .access_write(bank_access_write[b]),
      .access_address(bank_access_address[b]),
      .access_record(bank_access_record[b]),
      .access_source(bank_access_source[b]),
      .access_generation(bank_access_generation[b]),
      .update_push(bank_update_push[b]),
      .update_address(bank_update_address[b]),
      .update_delta(bank_update_delta[b]),
      .update_room(bank_update_room[b]),
      .port_reserved(bank_port_reserved[b]),
      .ingest_write(ingest_write),
      .ingest_address(write_address),
      .ingest_syndrome(ingest_syndrome),
      .bist_active(bist_active),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_address(bist_address),
      .bist_wdata(bist_wdata),
      .read_data(bank_read_data[b]),
      .response_valid(bank_response_valid[b]),
      .response_refused(bank_response_refused[b]),
      .response_source(bank_response_source[b]),
      .response_generation(bank_response_generation[b]),
      .quiet(bank_quiet[b]),
      .update_empty(bank_update_empty[b]),
      .update_uncontended(bank_update_uncontended[b]),
      .update_written(bank_update_written[b])
    );
  end

  // Locator loop: a component taken at the return register (cycle 2) that
  // moves with every advance reaches the last locator stage at cycle 10. An
  // update it posts there into an empty queue of a bank with nothing else to
  // do is written from the macro input registers at cycle 14, 15 cycles
  // after its read stood there.
  for (genvar u = 0; u < LOCATORS; u++) begin : g_loop
    for (genvar b = 0; b < 12; b++) begin : g_bank_loop
      logic posted;
      assign posted = bank_update_push[b] & update_fresh[b] & (update_poster[b] == SOURCE_WIDTH'(u))
                    & bank_update_empty[b];
      assert property (@(posedge group_clk[0]) disable iff (rst !== 1'b0)
        ($past(in_valid[u], 11) & $past(advance[u], 10) & $past(advance[u], 9) & $past(advance[u], 8)
         & $past(advance[u], 7) & $past(advance[u], 6) & $past(advance[u], 5) & $past(advance[u], 4)
         & $past(advance[u], 3) & $past(posted, 3) & $past(bank_update_uncontended[b], 2))
        |-> bank_update_written[b]);
    end
  end

endmodule
