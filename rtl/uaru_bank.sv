// Bank controller at the pin edge of one macro. Requests wait in the bank's
// request registers, one access is granted per cycle by fixed priority, and
// the granted access stands in the macro input registers in the next cycle.
// A crossing update is a read-modify-write: its read reserves the port for
// its write two cycles later, when the macro's read data is XORed straight
// into the macro input registers, and a read of an address whose RMW is
// between read and write is held back by an address compare.
module uaru_bank #(
  parameter int QUEUE_DEPTH = 2,
  parameter int SOURCE_WIDTH = 3,
  parameter int CARRY_SOURCE = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,
  input  logic                    scan_en,

  // Reads and own writes
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [7:0]              access_address,
  input  logic [31:0]             access_record,
  input  logic [SOURCE_WIDTH-1:0] access_source,
  input  logic                    access_generation,

  // Crossing updates
  input  logic                    update_push,
  input  logic [7:0]              update_address,
  input  logic [30:0]             update_delta,
  output logic                    update_room,
  output logic                    port_reserved,

  // Ingest writes
  input  logic                    ingest_write,
  input  logic [7:0]              ingest_address,
  input  logic [30:0]             ingest_syndrome,

  // Memory BIST
  input  logic                    bist_active,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_address,
  input  logic [63:0]             bist_wdata,

  // Read data and its response
  output logic [63:0]             read_data,
  output logic                    response_valid,
  output logic                    response_refused,
  output logic [SOURCE_WIDTH-1:0] response_source,
  output logic                    response_generation,

  output logic                    quiet,
  output logic                    update_empty,
  output logic                    update_uncontended,
  output logic                    update_written
);

  // Request register

  logic                    request_valid;
  logic                    request_write;
  logic [7:0]              request_address;
  logic [31:0]             request_record;
  logic [SOURCE_WIDTH-1:0] request_source;
  logic                    request_generation;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= access_valid;
    end
    request_write <= access_write;
    request_address <= access_address;
    request_source <= access_source;
    request_generation <= access_generation;
  end

  logic record_clock;

  uaru_clock_gate u_record_gate (
    .clk(clk),
    .enable((access_valid & access_write) | rst),
    .scan_en(scan_en),
    .gclk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    request_record <= access_record;
  end

  // Update queue. Every crossing delta is the syndrome of one error, so its
  // parity bit is always set and is not stored.

  logic        head_valid;
  logic [7:0]  head_address;
  logic [29:0] head_delta;
  logic        head_pop;
  logic        queue_empty;

  uaru_update_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(update_push),
    .push_address(update_address),
    .push_delta(update_delta[29:0]),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_address(head_address),
    .head_delta(head_delta),
    .room(update_room),
    .empty(queue_empty)
  );

  // RMW pipeline: 1 at the macro inputs, 2 in the macro

  logic        rmw_read [1:2];
  logic [7:0]  rmw_address [1:2];
  logic [29:0] rmw_delta [1:2];

  // Grant and in-flight check. The RMW at the macro inputs is the only one
  // whose write is still to come, because the one in the macro writes now.

  logic read_hit;
  logic head_hit;
  logic grant_rmw_write;
  logic grant_ingest;
  logic grant_own;
  logic grant_rmw_read;
  logic grant_read;

  assign read_hit = rmw_read[1] & (request_address == rmw_address[1]);
  assign head_hit = rmw_read[1] & (head_address == rmw_address[1]);

  assign grant_rmw_write = ~bist_active & rmw_read[2];
  assign grant_ingest = ~bist_active & ~grant_rmw_write & ingest_write;
  assign grant_own = ~bist_active & ~grant_rmw_write & ~ingest_write & request_valid & request_write;
  // A carry-in record read goes ahead of the queue head. At the threshold
  // the source's banks take so many updates that refused record reads made
  // the carry-in the longest step of the epoch; the queue still drains,
  // because the carry-in reads each record once.
  logic carry_first;

  assign carry_first = request_valid & ~request_write & ~read_hit & (request_source == SOURCE_WIDTH'(CARRY_SOURCE));
  assign grant_rmw_read = ~bist_active & ~grant_rmw_write & ~ingest_write & ~(request_valid & request_write)
                        & head_valid & ~head_hit & ~carry_first;
  assign grant_read = ~bist_active & ~grant_rmw_write & ~ingest_write & ~grant_rmw_read
                    & request_valid & ~request_write & ~read_hit;
  assign head_pop = grant_rmw_read;

  // The RMW at the macro inputs writes in the next cycle
  assign port_reserved = rmw_read[1];

  // Macro input registers

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_address;
  logic [63:0] sram_wdata;
  logic        own_write [1:1];
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else if (bist_active) begin
      sram_ce <= bist_ce;
      sram_we <= bist_we;
    end else begin
      sram_ce <= grant_rmw_write | grant_ingest | grant_own | grant_rmw_read | grant_read;
      sram_we <= grant_rmw_write | grant_ingest | grant_own;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_active) begin
      sram_address <= bist_address;
      sram_wdata <= bist_wdata;
    end else if (grant_rmw_write) begin
      sram_address <= rmw_address[2];
      sram_wdata <= {macro_data[63:31], ~macro_data[30], macro_data[29:0] ^ rmw_delta[2]};
    end else if (grant_ingest) begin
      sram_address <= ingest_address;
      sram_wdata <= {33'd0, ingest_syndrome};
    end else if (grant_rmw_read) begin
      sram_address <= head_address;
      sram_wdata <= {request_record, 32'd0};
    end else begin
      sram_address <= request_address;
      sram_wdata <= {request_record, 32'd0};
    end
  end

  // RMW stages

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_read[1] <= 1'b0;
      rmw_read[2] <= 1'b0;
      own_write[1] <= 1'b0;
    end else begin
      rmw_read[1] <= grant_rmw_read;
      rmw_read[2] <= rmw_read[1];
      own_write[1] <= grant_own;
    end
    rmw_address[1] <= head_address;
    rmw_delta[1] <= head_delta;
    rmw_address[2] <= rmw_address[1];
    rmw_delta[2] <= rmw_delta[1];
  end

  // Response stages, aligned with the read data

  logic                    reply [1:3];
  logic                    refused [1:3];
  logic [SOURCE_WIDTH-1:0] source [1:3];
  logic                    generation [1:3];
  logic                    macro_read [2:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      reply[1] <= 1'b0;
      reply[2] <= 1'b0;
      reply[3] <= 1'b0;
      macro_read[2] <= 1'b0;
    end else begin
      reply[1] <= ~bist_active & request_valid & ~request_write;
      reply[2] <= reply[1];
      reply[3] <= reply[2];
      macro_read[2] <= sram_ce & ~sram_we & ~rmw_read[1];
    end
    refused[1] <= ~grant_read;
    source[1] <= request_source;
    generation[1] <= request_generation;
    for (int k = 2; k <= 3; k++) begin
      refused[k] <= refused[k-1];
      source[k] <= source[k-1];
      generation[k] <= generation[k-1];
    end
  end

  assign response_valid = reply[3];
  assign response_refused = refused[3];
  assign response_source = source[3];
  assign response_generation = generation[3];

  // Macro

  uaru_sram_256x64 u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_address),
    .wdata(sram_wdata),
    .rdata(macro_data)
  );

  // Bank read register, clocked only after a read that returns data

  logic read_clock;

  uaru_clock_gate u_read_gate (
    .clk(clk),
    .enable(macro_read[2] | rst),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

  // Quiet: no own write or crossing update left in this bank

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 1'b1;
    end else begin
      quiet <= queue_empty & ~(request_valid & request_write) & ~own_write[1]
             & ~rmw_read[1] & ~rmw_read[2];
    end
  end

  assign update_written = grant_rmw_write;
  assign update_empty = queue_empty;

  // Writes that have no way to wait
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ingest_write |-> grant_ingest);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (request_valid & request_write) |-> grant_own);

  // An own write never lands between the read and the write of an RMW to its word
  assert property (@(posedge clk) disable iff (rst !== 1'b0) grant_own |-> ~read_hit);

  // The window is empty during BIST
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    bist_active |-> ~request_valid & ~head_valid & ~ingest_write & ~rmw_read[1] & ~rmw_read[2]);

  // Crossing deltas carry the parity of one error
  assert property (@(posedge clk) disable iff (rst !== 1'b0) update_push |-> update_delta[30]);

  // An update that finds the bank idle is read in the next cycle and written two cycles later
  assign update_uncontended = head_valid & ~head_hit & ~rmw_read[2] & ~ingest_write & ~request_valid & ~bist_active;
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(update_uncontended, 2) |-> update_written & (rmw_address[2] == $past(head_address, 2)));

endmodule
