// Retire port: walks the records of the oldest slot in component order and
// sends one flip record per entry, then the end record with the counts since
// the previous end record. Records without entries are skipped as they
// arrive, and the others wait in a four-entry queue in front of the port.
// Spilled entries of any resident boundary share the port. They go ahead of
// the walk while a unit waits on its spill register, and after it otherwise.
// A slot's end record waits until the spill queue holds no entry of it. The
// slot, boundary number and last-of-stream flag hold from start to done, and
// they always name the oldest resident boundary.
module uaru_retire #(
  parameter int LOCATORS = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                start,
  input  logic [2:0]          slot,
  input  logic [15:0]         boundary,
  input  logic                last_of_stream,
  output logic                done,

  output logic                request_valid,
  output logic [3:0]          request_bank,
  output logic [7:0]          request_address,
  output logic                request_generation,
  input  logic                request_blocked,
  input  logic                response_valid,
  input  logic                response_refused,
  input  logic                response_generation,
  input  logic [31:0]         record,

  output logic                ret_valid,
  input  logic                ret_ready,
  output logic [47:0]         ret_data,

  input  logic [LOCATORS-1:0] unit_reject,
  input  logic [10:0]         repeat_rejected,
  input  logic                cut_valid,
  input  logic [3:0]          cut_count,
  input  logic [1:0]          malformed,

  input  logic                spill_valid,
  input  logic                spill_urgent,
  input  logic [2:0]          spill_slot,
  input  logic [8:0]          spill_component,
  input  logic [9:0]          spill_position,
  output logic                spill_take,
  input  logic [5:0]          spill_pending
);

  localparam int QUEUE = 4;

  logic walking;
  logic end_formed;

  // Record reads

  logic       reader_busy;
  logic       take;
  logic [8:0] expected;
  logic [8:0] request_tag;
  logic [2:0] queue_count;
  logic       ready;

  assign ready = (record[31:30] == 2'd0) | (queue_count < 3'(QUEUE));

  uaru_reader #(
    .TAG_WIDTH(9)
  ) u_reader (
    .clk(clk),
    .rst(rst),
    .start(start),
    .first(9'd0),
    .last(9'd511),
    .pause(queue_count >= 3'd2),
    .blocked(request_blocked),
    .request_valid(request_valid),
    .request_tag(request_tag),
    .request_generation(request_generation),
    .response_valid(response_valid),
    .response_refused(response_refused),
    .response_generation(response_generation),
    .ready(ready),
    .take(take),
    .expected(expected),
    .busy(reader_busy)
  );

  assign request_bank = {slot, request_tag[0]};
  assign request_address = request_tag[8:1];

  // Record queue

  logic [8:0]  queue_component [QUEUE];
  logic [31:0] queue_record [QUEUE];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic        push;
  logic        pop;
  logic        queue_clock;

  assign push = take & (record[31:30] != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  uaru_clock_gate u_queue_gate (
    .clk(clk),
    .enable(push | rst),
    .scan_en(scan_en),
    .gclk(queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (push) begin
      queue_component[write_pointer] <= expected;
      queue_record[write_pointer] <= record;
    end
  end

  // Counts

  logic [11:0] rejected;
  logic [7:0]  cut;
  logic [7:0]  malformed_count;
  logic [11:0] reject_sum;
  logic [3:0]  cut_add;
  logic [1:0]  malformed_add;
  logic        snapshot;

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_sum <= '0;
      cut_add <= '0;
      malformed_add <= '0;
    end else begin
      reject_sum <= 12'($countones(unit_reject)) + 12'(repeat_rejected);
      cut_add <= cut_valid ? cut_count : 4'd0;
      malformed_add <= malformed;
    end
  end

  function automatic logic [11:0] add_saturating_12(input logic [11:0] count, input logic [11:0] increment);
    logic [12:0] sum;
    sum = {1'b0, count} + 13'(increment);
    return sum[12] ? 12'hfff : sum[11:0];
  endfunction

  function automatic logic [7:0] add_saturating_8(input logic [7:0] count, input logic [3:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + 9'(increment);
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      rejected <= '0;
      cut <= '0;
      malformed_count <= '0;
    end else if (snapshot) begin
      rejected <= reject_sum;
      cut <= 8'(cut_add);
      malformed_count <= 8'(malformed_add);
    end else begin
      rejected <= add_saturating_12(rejected, reject_sum);
      cut <= add_saturating_8(cut, cut_add);
      malformed_count <= add_saturating_8(malformed_count, 4'(malformed_add));
    end
  end

  // Beat formatting

  logic [1:0]  entry;
  logic [8:0]  head_component;
  logic [31:0] head_record;
  logic [9:0]  position;
  logic [15:0] block;
  logic [8:0]  row;
  logic [8:0]  column;
  logic        have_flip;
  logic        have_end;
  logic        load;
  logic [47:0] beat;
  logic        ret_data_valid;
  logic        ret_is_end;

  // A spilled entry's boundary is the oldest one plus its slot's distance
  // from the oldest slot, which holds between walks and in a new stream too,
  // because the oldest slot and number change together.
  logic       serve_spill;
  logic       have_walk;
  logic [2:0] spill_distance;
  logic [3:0] block_offset;
  logic [8:0] flip_component;

  assign have_walk = (queue_count != 3'd0);
  assign serve_spill = spill_valid & (spill_urgent | ~have_walk);

  assign head_component = queue_component[read_pointer];
  assign head_record = queue_record[read_pointer];
  assign spill_distance = (spill_slot >= slot) ? spill_slot - slot : spill_slot + 3'd6 - slot;
  assign position = serve_spill ? spill_position : head_record[10 * entry +: 10];
  assign flip_component = serve_spill ? spill_component : head_component;
  assign block_offset = (serve_spill ? {1'b0, spill_distance} : 4'd0) - 4'(!position[9]);
  assign block = boundary + {{12{block_offset[3]}}, block_offset};
  assign row = position[9] ? flip_component : position[8:0];
  assign column = position[9] ? position[8:0] : flip_component;

  // The output stage is the output register and a skid register behind it.
  // Beats are formed only while the skid is empty, so ret_ready drives
  // nothing but the output register's load.
  logic        skid_valid;
  logic        skid_is_end;
  logic [47:0] skid_data;
  logic        issue;
  logic        output_load;

  assign have_flip = spill_valid | have_walk;
  assign have_end = walking & ~end_formed & ~reader_busy & ~start & ~have_walk & ~spill_pending[slot];
  assign load = ~skid_valid;
  assign issue = load & (have_flip | have_end);
  assign spill_take = load & serve_spill;
  assign pop = load & ~serve_spill & have_walk & (2'(entry + 2'd1) == head_record[31:30]);
  assign snapshot = load & ~have_flip & have_end;
  assign output_load = ~ret_data_valid | ret_ready;

  always_comb begin
    if (have_flip) begin
      beat = {2'd1, block, row, column, 12'd0};
    end else begin
      beat = {2'd2, boundary, last_of_stream, rejected, cut, malformed_count, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry <= '0;
      walking <= 1'b0;
      end_formed <= 1'b0;
      skid_valid <= 1'b0;
      skid_is_end <= 1'b0;
      ret_data_valid <= 1'b0;
      ret_is_end <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        walking <= 1'b1;
        end_formed <= 1'b0;
      end
      if (load & ~serve_spill & have_walk) begin
        entry <= pop ? 2'd0 : entry + 2'd1;
      end
      if (snapshot) begin
        end_formed <= 1'b1;
      end

      // Output register, fed from the skid first
      if (output_load) begin
        ret_data_valid <= skid_valid | issue;
        ret_is_end <= skid_valid ? skid_is_end : ~have_flip;
      end
      if (skid_valid) begin
        skid_valid <= ~output_load;
      end else begin
        skid_valid <= issue & ~output_load;
        skid_is_end <= ~have_flip;
      end

      if (ret_data_valid & ret_ready & ret_is_end) begin
        walking <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The output register is clock gated, so ret_ready reaches one gate
  // enable instead of 48 register enables
  logic output_clock;

  uaru_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load | rst),
    .scan_en(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    ret_data <= skid_valid ? skid_data : beat;
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= beat;
    end
  end

  assign ret_valid = ret_data_valid & ~rst;

  // The end record of a slot follows every spilled entry of it
  assert property (@(posedge clk) disable iff (rst !== 1'b0) snapshot |-> ~spill_pending[slot]);

  // Held records stay put
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (ret_valid & ~ret_ready) |=> $stable(ret_data) & ret_valid);

endmodule
