// Reader with free outputs, for the bounded check of the sweep control
module uaru_reader #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic [TAG_WIDTH-1:0] first,
  input  logic [TAG_WIDTH-1:0] last,
  input  logic                 pause,
  input  logic                 blocked,
  output logic                 request_valid,
  output logic [TAG_WIDTH-1:0] request_tag,
  output logic                 request_generation,
  input  logic                 response_valid,
  input  logic                 response_refused,
  input  logic                 response_generation,
  input  logic                 ready,
  output logic                 take,
  output logic [TAG_WIDTH-1:0] expected,
  output logic                 busy
);
  // Free in every cycle (setundef on reader_free)
  logic [2 * TAG_WIDTH + 3:0] reader_free;
  assign {request_valid, request_tag, request_generation, take, expected, busy} = reader_free;
endmodule
