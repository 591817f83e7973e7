// Update crossbar: carries reads and own writes from the units, the carry-in
// and retire to the banks, returns read data to their return registers, and
// posts every committed flip as a crossing update into the bank of its
// transposed address. The two banks of a slot share one update bus, which
// takes one update per cycle with a priority that rotates over the units.
// Updates that lose, or that find no room, wait in the unit's skid register
// while its locator is held, and a unit that waits on its spill register is
// held the same way. The carry-in posts straight into its target's
// two banks. The skid and return registers of unit u run on lane_clk[u],
// which the top drives with a group clock of its choice, and the rest on clk.
module uaru_crossbar #(
  parameter int LOCATORS = 6,
  parameter int SOURCE_WIDTH = 3,
  parameter bit SLOT_FROM_TASK = 1'b1
) (
  input  logic                                 clk,
  input  logic [LOCATORS-1:0]                  lane_clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // Window state
  input  logic [5:0]                           keep_previous,
  input  logic [5:0]                           keep_next,
  input  logic [5:0]                           swept,

  // Unit reads and their return registers
  input  logic [LOCATORS-1:0][2:0]             unit_slot,
  input  logic [LOCATORS-1:0][3:0]             unit_bank,
  input  logic [LOCATORS-1:0]                  unit_request_valid,
  input  logic [LOCATORS-1:0][7:0]             unit_request_address,
  input  logic [LOCATORS-1:0]                  unit_request_generation,
  output logic [LOCATORS-1:0]                  unit_request_blocked,
  output logic [LOCATORS-1:0]                  unit_response_valid,
  output logic [LOCATORS-1:0]                  unit_response_refused,
  output logic [LOCATORS-1:0]                  unit_response_generation,
  output logic [LOCATORS-1:0][63:0]            unit_word,

  // Locator outputs
  input  logic [LOCATORS-1:0]                  out_valid,
  input  logic [LOCATORS-1:0][2:0]             out_slot,
  input  logic [LOCATORS-1:0][8:0]             out_component,
  input  logic [LOCATORS-1:0]                  out_commit,
  input  logic [LOCATORS-1:0]                  out_reject,
  input  logic [LOCATORS-1:0][31:0]            out_record,
  input  logic [LOCATORS-1:0][1:0]             out_flip_count,
  input  logic [LOCATORS-1:0][2:0][9:0]        out_flip_position,
  input  logic [LOCATORS-1:0][31:0]            out_update_previous,
  input  logic [LOCATORS-1:0][31:0]            out_update_next,
  input  logic [LOCATORS-1:0]                  unit_held,
  output logic [LOCATORS-1:0]                  advance,
  output logic [LOCATORS-1:0]                  unit_reject,

  // Carry-in
  input  logic                                 carry_request_valid,
  input  logic [3:0]                           carry_request_bank,
  input  logic [7:0]                           carry_request_address,
  input  logic                                 carry_request_generation,
  output logic                                 carry_request_blocked,
  output logic                                 carry_response_valid,
  output logic                                 carry_response_refused,
  output logic                                 carry_response_generation,
  output logic [31:0]                          carry_record,
  input  logic [2:0]                           carry_target_slot,
  input  logic [1:0]                           carry_post_valid,
  input  logic [1:0][7:0]                      carry_post_address,
  input  logic [1:0][30:0]                     carry_post_delta,
  output logic [1:0]                           carry_post_room,

  // Retire
  input  logic                                 retire_request_valid,
  input  logic [3:0]                           retire_request_bank,
  input  logic [7:0]                           retire_request_address,
  input  logic                                 retire_request_generation,
  output logic                                 retire_request_blocked,
  output logic                                 retire_response_valid,
  output logic                                 retire_response_refused,
  output logic                                 retire_response_generation,
  output logic [31:0]                          retire_record,

  // Banks
  output logic [11:0]                          bank_access_valid,
  output logic [11:0]                          bank_access_write,
  output logic [11:0][7:0]                     bank_access_address,
  output logic [11:0][31:0]                    bank_access_record,
  output logic [11:0][SOURCE_WIDTH-1:0]        bank_access_source,
  output logic [11:0]                          bank_access_generation,
  output logic [11:0]                          bank_update_push,
  output logic [11:0][7:0]                     bank_update_address,
  output logic [11:0][30:0]                    bank_update_delta,
  input  logic [11:0]                          bank_update_room,
  input  logic [11:0]                          bank_port_reserved,
  input  logic [11:0][63:0]                    bank_read_data,
  input  logic [11:0]                          bank_response_valid,
  input  logic [11:0]                          bank_response_refused,
  input  logic [11:0][SOURCE_WIDTH-1:0]        bank_response_source,
  input  logic [11:0]                          bank_response_generation,

  output logic                                 units_posting_idle,
  output logic [11:0]                          update_fresh,
  output logic [11:0][SOURCE_WIDTH-1:0]        update_poster
);

  localparam int CARRY = LOCATORS;
  localparam int RETIRE = LOCATORS + 1;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [2:0] previous_slot(input logic [2:0] slot);
    return (slot == 3'd0) ? 3'd5 : slot - 3'd1;
  endfunction

  // Banks that a unit can be given by the sweep control (its class there)
  function automatic bit reachable(input int unit, input int bank);
    if (LOCATORS >= 6) begin
      return (bank % 2 == unit % 2) && (bank / 4 == (unit / 2) % 3);
    end
    return bank % 2 == unit % 2;
  endfunction

  // Carry-in posts. Unit updates to the carry-in target are dropped, because
  // its slot is in CARRY, so the carry-in simply takes its banks. The units'
  // offers do not look at the carry-in, which keeps its posts off their path.

  logic [11:0] carry_hit;
  logic [11:0] room;

  for (genvar b = 0; b < 12; b++) begin : g_carry_hit
    assign carry_hit[b] = carry_post_valid[b % 2] & (carry_target_slot == 3'(b / 2));
    assign room[b] = bank_update_room[b];
  end

  assign carry_post_room[0] = bank_update_room[{carry_target_slot, 1'b0}];
  assign carry_post_room[1] = bank_update_room[{carry_target_slot, 1'b1}];

  // Unit lanes: position bit 9 is the direction, bit 0 the bank parity.
  // The drop rules are applied to the lanes under grant, from the slot
  // states of this cycle, so a lane waiting in the skid is judged again.

  logic [LOCATORS-1:0]            skid_busy;
  logic [LOCATORS-1:0][2:0]       skid_lane_valid;
  logic [LOCATORS-1:0][2:0][9:0]  skid_lane_position;
  logic [LOCATORS-1:0][2:0]       skid_slot;
  logic [LOCATORS-1:0][29:0]      skid_delta_previous;
  logic [LOCATORS-1:0][29:0]      skid_delta_next;

  logic [LOCATORS-1:0]            posting;
  logic [LOCATORS-1:0][2:0]       item_slot;
  logic [LOCATORS-1:0][2:0]       item_lane_valid;
  logic [LOCATORS-1:0][2:0]       source_slot;
  logic [LOCATORS-1:0][2:0]       lane_valid;
  logic [LOCATORS-1:0][2:0][9:0]  lane_position;
  logic [LOCATORS-1:0][29:0]      delta_previous;
  logic [LOCATORS-1:0][29:0]      delta_next;

  assign advance = ~skid_busy & ~unit_held;

  for (genvar u = 0; u < LOCATORS; u++) begin : g_lanes
    // With one bank sweep per phase the slot follows from the task
    if (SLOT_FROM_TASK) begin : g_task
      assign item_slot[u] = unit_slot[u];
    end else begin : g_item
      assign item_slot[u] = out_slot[u];
    end

    assign posting[u] = out_valid[u] & advance[u];
    assign unit_reject[u] = posting[u] & out_reject[u];

    assign source_slot[u] = skid_busy[u] ? skid_slot[u] : item_slot[u];
    assign delta_previous[u] = skid_busy[u] ? skid_delta_previous[u] : out_update_previous[u][29:0];
    assign delta_next[u] = skid_busy[u] ? skid_delta_next[u] : out_update_next[u][29:0];

    for (genvar i = 0; i < 3; i++) begin : g_lane
      logic raw;
      logic kept;
      assign item_lane_valid[u][i] = posting[u] & out_commit[u] & (2'(i) < out_flip_count[u]);
      assign raw = skid_busy[u] ? skid_lane_valid[u][i] : item_lane_valid[u][i];
      assign lane_position[u][i] = skid_busy[u] ? skid_lane_position[u][i] : out_flip_position[u][i];
      assign kept = lane_position[u][i][9] ? keep_next[source_slot[u]] : keep_previous[source_slot[u]];
      assign lane_valid[u][i] = raw & kept;
    end
  end

  // Offers: per unit and direction, the first lane into a bank of the
  // target slot that has room, even bank first

  logic [LOCATORS-1:0][1:0]       offer_valid;
  logic [LOCATORS-1:0][1:0]       offer_parity;
  logic [LOCATORS-1:0][1:0][1:0]  offer_lane;
  logic [LOCATORS-1:0][1:0][2:0]  offer_slot;
  logic [LOCATORS-1:0][1:0][7:0]  offer_address;

  for (genvar u = 0; u < LOCATORS; u++) begin : g_offer
    for (genvar d = 0; d < 2; d++) begin : g_direction
      logic [2:0] target;
      logic [1:0]      want;
      logic [1:0][1:0] first;
      assign target = d ? next_slot(source_slot[u]) : previous_slot(source_slot[u]);
      for (genvar e = 0; e < 2; e++) begin : g_parity
        logic [2:0] match;
        for (genvar i = 0; i < 3; i++) begin : g_match
          assign match[i] = lane_valid[u][i] & (lane_position[u][i][9] == d[0]) & (lane_position[u][i][0] == e[0]);
        end
        assign want[e] = (|match) & room[{target, e[0]}];
        assign first[e] = match[0] ? 2'd0 : (match[1] ? 2'd1 : 2'd2);
      end
      assign offer_slot[u][d] = target;
      assign offer_valid[u][d] = |want;
      assign offer_parity[u][d] = ~want[0];
      assign offer_lane[u][d] = want[0] ? first[0] : first[1];
      assign offer_address[u][d] = lane_position[u][offer_lane[u][d]][8:1];
    end
  end

  // Rotating priority: units at or above the rotation come first. The
  // rotation is kept as a mask, so the grant is two priority encoders.
  logic [LOCATORS-1:0] priority_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (priority_mask == LOCATORS'(1) << (LOCATORS - 1)) begin
      priority_mask <= '1;
    end else begin
      priority_mask <= priority_mask << 1;
    end
  end

  // Slot buses

  logic [5:0][LOCATORS-1:0] grant_next;
  logic [5:0][LOCATORS-1:0] grant_previous;

  for (genvar t = 0; t < 6; t++) begin : g_slot_bus
    logic [LOCATORS-1:0] from_previous;
    logic [LOCATORS-1:0] from_next;
    logic [LOCATORS-1:0] request;
    logic [LOCATORS-1:0] preferred;
    logic [LOCATORS-1:0] grant;
    logic                bus_valid;
    logic                bus_parity;
    logic [7:0]          bus_address;
    logic [29:0]         bus_delta;

    // A unit in slot t-1 posts towards its next boundary, one in t+1
    // towards its previous one
    for (genvar u = 0; u < LOCATORS; u++) begin : g_request
      assign from_previous[u] = offer_valid[u][1] & (offer_slot[u][1] == 3'(t));
      assign from_next[u] = offer_valid[u][0] & (offer_slot[u][0] == 3'(t));
    end

    assign request = from_previous | from_next;
    assign preferred = request & priority_mask;
    assign grant = (preferred != '0) ? (preferred & (~preferred + 1'b1)) : (request & (~request + 1'b1));
    assign grant_next[t] = grant & from_previous;
    assign grant_previous[t] = grant & from_next;

    always_comb begin
      bus_valid = |grant;
      bus_parity = 1'b0;
      bus_address = '0;
      bus_delta = '0;
      for (int u = 0; u < LOCATORS; u++) begin
        if (grant_next[t][u]) begin
          bus_parity = bus_parity | offer_parity[u][1];
          bus_address = bus_address | offer_address[u][1];
          bus_delta = bus_delta | delta_next[u];
        end
        if (grant_previous[t][u]) begin
          bus_parity = bus_parity | offer_parity[u][0];
          bus_address = bus_address | offer_address[u][0];
          bus_delta = bus_delta | delta_previous[u];
        end
      end
    end

    // The bus feeds the bank of its parity, the carry-in its own banks
    for (genvar e = 0; e < 2; e++) begin : g_bank
      localparam int B = 2 * t + e;
      logic [LOCATORS-1:0] winner;
      assign winner = grant & {LOCATORS{bus_parity == e[0]}};
      assign bank_update_push[B] = carry_hit[B] ? bank_update_room[B] : (bus_valid & (bus_parity == e[0]));
      assign bank_update_address[B] = carry_hit[B] ? carry_post_address[e] : bus_address;
      assign bank_update_delta[B] = carry_hit[B] ? carry_post_delta[e] : {1'b1, bus_delta};
      assign update_fresh[B] = ~carry_hit[B] & |(winner & ~skid_busy);

      // The carry-in and the bus never meet on a bank
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        carry_hit[B] |-> ~(bus_valid & (bus_parity == e[0])));
      always_comb begin
        update_poster[B] = SOURCE_WIDTH'(CARRY);
        for (int u = 0; u < LOCATORS; u++) begin
          if (!carry_hit[B] && winner[u]) begin
            update_poster[B] = SOURCE_WIDTH'(u);
          end
        end
      end
    end
  end

  // Lanes left for the skid

  for (genvar u = 0; u < LOCATORS; u++) begin : g_skid
    logic [2:0] granted;
    logic [2:0] left;
    logic       taken_next;
    logic       taken_previous;

    always_comb begin
      taken_next = 1'b0;
      taken_previous = 1'b0;
      for (int t = 0; t < 6; t++) begin
        taken_next = taken_next | grant_next[t][u];
        taken_previous = taken_previous | grant_previous[t][u];
      end
      granted = ({2'b0, taken_next} << offer_lane[u][1]) | ({2'b0, taken_previous} << offer_lane[u][0]);
    end

    assign left = lane_valid[u] & ~granted;

    always_ff @(posedge lane_clk[u]) begin
      if (rst) begin
        skid_busy[u] <= 1'b0;
        skid_lane_valid[u] <= '0;
      end else begin
        skid_busy[u] <= |left;
        skid_lane_valid[u] <= left;
      end
    end

    // The skid loads only from a fresh item, so it takes the locator's
    // outputs directly
    logic skid_clock;

    uaru_clock_gate u_skid_gate (
      .clk(lane_clk[u]),
      .enable((~skid_busy[u] & (|left)) | rst),
      .scan_en(scan_en),
      .gclk(skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_lane_position[u] <= out_flip_position[u];
      skid_slot[u] <= item_slot[u];
      skid_delta_previous[u] <= out_update_previous[u][29:0];
      skid_delta_next[u] <= out_update_next[u][29:0];
    end
  end

  assign units_posting_idle = ~|skid_busy;

  // Access ports: own writes first, then unit reads, the carry-in and retire

  logic [LOCATORS-1:0]       own_write;
  logic [LOCATORS-1:0][3:0]  own_bank;

  for (genvar u = 0; u < LOCATORS; u++) begin : g_own
    assign own_write[u] = posting[u] & out_commit[u];
    assign own_bank[u] = {source_slot[u], out_component[u][0]};
  end

  // An own write has no way to wait, so two never meet on a bank
  for (genvar b = 0; b < 12; b++) begin : g_own_check
    logic [LOCATORS-1:0] writer;
    for (genvar u = 0; u < LOCATORS; u++) begin : g_writer
      assign writer[u] = own_write[u] & (own_bank[u] == 4'(b));
    end
    assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(writer));
  end

  logic [11:0] carry_taken;
  logic [11:0] retire_taken;
  logic [11:0][LOCATORS-1:0] read_taken;

  for (genvar b = 0; b < 12; b++) begin : g_bank_access
    always_comb begin
      logic busy;
      busy = 1'b0;
      bank_access_valid[b] = 1'b0;
      bank_access_write[b] = 1'b0;
      bank_access_address[b] = '0;
      bank_access_record[b] = '0;
      bank_access_source[b] = '0;
      bank_access_generation[b] = 1'b0;
      read_taken[b] = '0;
      carry_taken[b] = 1'b0;
      retire_taken[b] = 1'b0;
      for (int u = 0; u < LOCATORS; u++) begin
        if (reachable(u, b) && !busy && own_write[u] && own_bank[u] == 4'(b)) begin
          busy = 1'b1;
          bank_access_valid[b] = 1'b1;
          bank_access_write[b] = 1'b1;
          bank_access_address[b] = out_component[u][8:1];
          bank_access_record[b] = out_record[u];
          bank_access_source[b] = SOURCE_WIDTH'(u);
        end
      end
      for (int u = 0; u < LOCATORS; u++) begin
        if (reachable(u, b) && !busy && unit_request_valid[u] && unit_bank[u] == 4'(b)) begin
          busy = 1'b1;
          read_taken[b][u] = 1'b1;
          bank_access_valid[b] = 1'b1;
          bank_access_address[b] = unit_request_address[u];
          bank_access_source[b] = SOURCE_WIDTH'(u);
          bank_access_generation[b] = unit_request_generation[u];
        end
      end
      if (!busy && carry_request_valid && carry_request_bank == 4'(b) && !bank_port_reserved[b]) begin
        busy = 1'b1;
        carry_taken[b] = 1'b1;
        bank_access_valid[b] = 1'b1;
        bank_access_address[b] = carry_request_address;
        bank_access_source[b] = SOURCE_WIDTH'(CARRY);
        bank_access_generation[b] = carry_request_generation;
      end
      if (!busy && retire_request_valid && retire_request_bank == 4'(b)) begin
        retire_taken[b] = 1'b1;
        bank_access_valid[b] = 1'b1;
        bank_access_address[b] = retire_request_address;
        bank_access_source[b] = SOURCE_WIDTH'(RETIRE);
        bank_access_generation[b] = retire_request_generation;
      end
    end
  end

  for (genvar u = 0; u < LOCATORS; u++) begin : g_blocked
    logic [11:0] taken;
    for (genvar b = 0; b < 12; b++) begin : g_taken
      assign taken[b] = read_taken[b][u];
    end
    assign unit_request_blocked[u] = ~|taken;
  end
  assign carry_request_blocked = ~|carry_taken;
  assign retire_request_blocked = ~|retire_taken;

  // Return registers at the units

  for (genvar u = 0; u < LOCATORS; u++) begin : g_return
    logic        mine;
    logic        refused;
    logic        generation;
    logic [63:0] data;
    logic        return_clock;
    logic [63:0] word;

    always_comb begin
      mine = 1'b0;
      refused = 1'b0;
      generation = 1'b0;
      data = '0;
      for (int b = 0; b < 12; b++) begin
        if (reachable(u, b) && unit_bank[u] == 4'(b)) begin
          mine = bank_response_valid[b] & (bank_response_source[b] == SOURCE_WIDTH'(u));
          refused = bank_response_refused[b];
          generation = bank_response_generation[b];
          data = bank_read_data[b];
        end
      end
    end

    always_ff @(posedge lane_clk[u]) begin
      if (rst) begin
        unit_response_valid[u] <= 1'b0;
      end else begin
        unit_response_valid[u] <= mine;
      end
      unit_response_refused[u] <= refused;
      unit_response_generation[u] <= generation;
    end

    uaru_clock_gate u_return_gate (
      .clk(lane_clk[u]),
      .enable(mine | rst),
      .scan_en(scan_en),
      .gclk(return_clock)
    );

    always_ff @(posedge return_clock) begin
      word <= data;
    end

    assign unit_word[u] = word;
  end

  // Return registers of the carry-in and retire

  logic [31:0] carry_record_next;
  logic [2:0]  carry_next;
  logic [31:0] retire_record_next;
  logic [2:0]  retire_next;

  always_comb begin
    carry_record_next = '0;
    carry_next = '0;
    retire_record_next = '0;
    retire_next = '0;
    for (int b = 0; b < 12; b++) begin
      if (bank_response_valid[b] && bank_response_source[b] == SOURCE_WIDTH'(CARRY)) begin
        carry_record_next = carry_record_next | bank_read_data[b][63:32];
        carry_next = carry_next | {1'b1, bank_response_refused[b], bank_response_generation[b]};
      end
      if (bank_response_valid[b] && bank_response_source[b] == SOURCE_WIDTH'(RETIRE)) begin
        retire_record_next = retire_record_next | bank_read_data[b][63:32];
        retire_next = retire_next | {1'b1, bank_response_refused[b], bank_response_generation[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_response_valid <= 1'b0;
      retire_response_valid <= 1'b0;
    end else begin
      carry_response_valid <= carry_next[2];
      retire_response_valid <= retire_next[2];
    end
    carry_response_refused <= carry_next[1];
    carry_response_generation <= carry_next[0];
    carry_record <= carry_record_next;
    retire_response_refused <= retire_next[1];
    retire_response_generation <= retire_next[0];
    retire_record <= retire_record_next;
  end

  // No crossing update goes into a slot that is swept in this phase
  for (genvar b = 0; b < 12; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) bank_update_push[b] |-> ~swept[b / 2]);
  end

endmodule
