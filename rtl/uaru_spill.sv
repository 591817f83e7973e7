// Spill queue: one register per unit for the up to three record entries
// that a committed decode spilled, and a head register in front of the retire
// port. A unit register is loaded only when it is empty. A unit whose output
// stage holds a mandatory spill while its register is still loaded is held,
// and such registers move to the head first. Within each class the head goes
// round the units, staying with a register until it is empty.
module uaru_spill #(
  parameter int LOCATORS = 6
) (
  input  logic                          clk,
  input  logic [LOCATORS-1:0]           unit_clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [LOCATORS-1:0]           load,
  input  logic [LOCATORS-1:0][2:0]      load_slot,
  input  logic [LOCATORS-1:0][8:0]      load_component,
  input  logic [LOCATORS-1:0][1:0]      load_count,
  input  logic [LOCATORS-1:0][2:0][9:0] load_position,
  input  logic [LOCATORS-1:0]           hold_request,
  output logic [LOCATORS-1:0]           busy,
  output logic [LOCATORS-1:0]           held,

  output logic                          entry_valid,
  output logic                          entry_urgent,
  output logic [2:0]                    entry_slot,
  output logic [8:0]                    entry_component,
  output logic [9:0]                    entry_position,
  input  logic                          entry_take,
  output logic [5:0]                    pending_slot
);

  logic [LOCATORS-1:0][1:0]      count;
  logic [LOCATORS-1:0][1:0]      index;
  logic [LOCATORS-1:0][2:0]      slot;
  logic [LOCATORS-1:0][8:0]      component;
  logic [LOCATORS-1:0][2:0][9:0] position;

  // Selection

  logic                urgent;
  logic [LOCATORS-1:0] urgent_turn;
  logic [LOCATORS-1:0] other_turn;
  logic [LOCATORS-1:0] count_one;
  logic [LOCATORS-1:0] request;
  logic [LOCATORS-1:0] preferred;
  logic [LOCATORS-1:0] selected;
  logic [LOCATORS-1:0] next_turn;
  logic                move;

  assign held = busy & hold_request;
  assign urgent = |held;
  assign request = urgent ? held : busy;
  assign preferred = request & (urgent ? urgent_turn : other_turn);
  assign selected = (preferred != '0) ? (preferred & (~preferred + 1'b1)) : (request & (~request + 1'b1));

  // The turn stays with a register until it is empty, then passes to the
  // units above it
  assign next_turn = ((selected & count_one) != '0) ? ~((selected << 1) - 1'b1) : ~(selected - 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      urgent_turn <= '1;
      other_turn <= '1;
    end else if (move) begin
      if (urgent) begin
        urgent_turn <= next_turn;
      end else begin
        other_turn <= next_turn;
      end
    end
  end

  // Unit registers

  for (genvar u = 0; u < LOCATORS; u++) begin : g_unit
    logic taken;
    logic entry_clock;

    assign busy[u] = (count[u] != 2'd0);
    assign count_one[u] = (count[u] == 2'd1);
    assign taken = move & selected[u];

    always_ff @(posedge unit_clk[u]) begin
      if (rst) begin
        count[u] <= '0;
        index[u] <= '0;
      end else if (load[u]) begin
        count[u] <= load_count[u];
        index[u] <= '0;
      end else if (taken) begin
        count[u] <= count[u] - 2'd1;
        index[u] <= index[u] + 2'd1;
      end
    end

    uaru_clock_gate u_entry_gate (
      .clk(unit_clk[u]),
      .enable(load[u] | rst),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      slot[u] <= load_slot[u];
      component[u] <= load_component[u];
      position[u] <= load_position[u];
    end

    // Loaded only when empty, and never with nothing to hold
    assert property (@(posedge unit_clk[u]) disable iff (rst !== 1'b0) load[u] |-> !busy[u] && load_count[u] != 2'd0);
  end

  // Head register
  // It keeps the selection and the register read off the retire port's
  // path to its output register. While a unit is held the port serves the
  // head first, so an entry from another register can go ahead of the walk
  // for one record.

  logic [2:0] next_slot;
  logic [8:0] next_component;
  logic [9:0] next_position;
  logic       head_clock;

  assign move = (|busy) & (~entry_valid | entry_take);

  always_comb begin
    next_slot = '0;
    next_component = '0;
    next_position = '0;
    for (int u = 0; u < LOCATORS; u++) begin
      if (selected[u]) begin
        next_slot = next_slot | slot[u];
        next_component = next_component | component[u];
        next_position = next_position | position[u][index[u]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (~entry_valid | entry_take) begin
      entry_valid <= |busy;
    end
  end

  uaru_clock_gate u_head_gate (
    .clk(clk),
    .enable(move | rst),
    .scan_en(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    entry_slot <= next_slot;
    entry_component <= next_component;
    entry_position <= next_position;
  end

  assign entry_urgent = urgent;

  always_comb begin
    pending_slot = '0;
    if (entry_valid) begin
      pending_slot[entry_slot] = 1'b1;
    end
    for (int u = 0; u < LOCATORS; u++) begin
      if (busy[u]) begin
        pending_slot[slot[u]] = 1'b1;
      end
    end
  end

endmodule
