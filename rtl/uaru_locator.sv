// Error locator: decodes one component per cycle in eight register stages.
// The locator cubic of a triple-error BCH decode is solved in closed form
// (Cardano over GF(2^10)), the roots are checked against the word's own
// syndrome, and their logarithms give the positions. Stage 7 applies the
// parity rule and sorts out which record entries E cancels and which are
// held for the carry-in. The last stage decides rule 2 and the spill, writes
// the record that stays and builds the crossing update words.
module uaru_locator
  import uaru_gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [2:0]       in_slot,
  input  logic [8:0]       in_component,
  input  logic             in_zero_start,
  input  logic             in_carried,
  input  logic [63:0]      in_word,
  input  logic             in_spill_free,
  output logic             out_valid,
  output logic [2:0]       out_slot,
  output logic [8:0]       out_component,
  output logic             out_decoded,
  output logic             out_commit,
  output logic             out_reject,
  output logic [31:0]      out_record,
  output logic [1:0]       out_flip_count,
  output logic [2:0][9:0]  out_flip_position,
  output logic [1:0]       out_spill_count,
  output logic [2:0][9:0]  out_spill_position,
  output logic [31:0]      out_update_previous,
  output logic [31:0]      out_update_next
);

  localparam int LATENCY = 8;

  localparam matrix_t SQUARE = frobenius_matrix(1);
  localparam matrix_t FOURTH = frobenius_matrix(2);
  localparam matrix_t SIXTEENTH = frobenius_matrix(4);
  localparam matrix_t POWER_32 = frobenius_matrix(5);
  localparam matrix_t POWER_64 = frobenius_matrix(6);
  localparam matrix_t QUADRATIC = quadratic_matrix();

  // Cube roots of unity are w = alpha^341 and w^2
  localparam matrix_t TIMES_W = scale_matrix(alpha_power(341));
  localparam matrix_t TIMES_W_SQUARE = scale_matrix(alpha_power(682));

  // Update towards the previous boundary, q = 512 + r
  localparam matrix_t TIMES_ALPHA_512 = scale_matrix(alpha_power(512));
  localparam matrix_t TIMES_ALPHA_1536 = scale_matrix(alpha_power(1536));
  localparam matrix_t TIMES_ALPHA_2560 = scale_matrix(alpha_power(2560));

  function automatic element_table_t alpha_table(input int step);
    element_table_t table_values;
    for (int i = 0; i < 64; i++) begin
      table_values[i] = alpha_power(step * i);
    end
    return table_values;
  endfunction

  localparam element_table_t ALPHA_LOW = alpha_table(1);
  localparam element_table_t ALPHA_HIGH = alpha_table(32);

  function automatic element_t add_modulo_1023(input element_t a, input element_t b);
    logic [10:0] sum;
    logic [10:0] sum_plus_one;
    sum = {1'b0, a} + {1'b0, b};
    sum_plus_one = sum + 11'd1;
    return sum_plus_one[10] ? sum_plus_one[9:0] : sum[9:0];
  endfunction

  // Valid bits, the only registers with a reset

  logic [LATENCY:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  // Fields carried through the stages

  logic [2:0]  slot [1:LATENCY];
  logic [8:0]  component [1:LATENCY];
  logic        zero_start [1:LATENCY-1];
  logic        carried [1:LATENCY-2];
  logic        decoded [1:LATENCY];
  logic [31:0] record [1:LATENCY-1];
  logic [29:0] syndrome [1:5];
  logic        parity [1:6];

  always_ff @(posedge clk) begin
    if (advance) begin
      slot[1] <= in_slot;
      component[1] <= in_component;
      zero_start[1] <= in_zero_start;
      carried[1] <= in_carried;
      decoded[1] <= |in_word[30:0];
      record[1] <= in_word[63:32];
      syndrome[1] <= in_word[29:0];
      parity[1] <= in_word[30];
      for (int k = 2; k <= LATENCY; k++) begin
        slot[k] <= slot[k-1];
        component[k] <= component[k-1];
        decoded[k] <= decoded[k-1];
      end
      for (int k = 2; k < LATENCY; k++) begin
        zero_start[k] <= zero_start[k-1];
        record[k] <= record[k-1];
      end
      for (int k = 2; k < LATENCY - 1; k++) begin
        carried[k] <= carried[k-1];
      end
      for (int k = 2; k <= 5; k++) begin
        syndrome[k] <= syndrome[k-1];
      end
      for (int k = 2; k <= 6; k++) begin
        parity[k] <= parity[k-1];
      end
    end
  end

  // Stage 1: determinant D = S1^3 + S3 and numerator A = S1^5 + S5

  element_t in_s1;
  element_t in_s3;
  element_t in_s5;
  element_t determinant;
  element_t numerator;
  element_t determinant_fourth;

  assign in_s1 = in_word[9:0];
  assign in_s3 = in_word[19:10];
  assign in_s5 = in_word[29:20];
  assign determinant = gf_multiply(in_s1, linear_apply(SQUARE, in_s1)) ^ in_s3;
  assign numerator = gf_multiply(in_s1, linear_apply(FOURTH, in_s1)) ^ in_s5;
  assign determinant_fourth = linear_apply(FOURTH, determinant);

  element_t stage1_determinant;
  element_t stage1_determinant_fifth;
  element_t stage1_numerator_cube;
  element_t stage1_numerator_scaled;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_determinant <= determinant;
      stage1_determinant_fifth <= gf_multiply(determinant, determinant_fourth);
      stage1_numerator_cube <= gf_multiply(numerator, linear_apply(SQUARE, numerator));
      stage1_numerator_scaled <= gf_multiply(numerator, determinant_fourth);
    end
  end

  // Stage 2: 1 / D^5

  element_t determinant_fifth_inverse;

  uaru_gf_inverse u_inverse (
    .value(stage1_determinant_fifth),
    .inverse(determinant_fifth_inverse)
  );

  element_t stage2_determinant;
  element_t stage2_numerator_cube;
  element_t stage2_numerator_scaled;
  element_t stage2_determinant_fifth_inverse;
  logic     stage2_determinant_zero;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_determinant <= stage1_determinant;
      stage2_numerator_cube <= stage1_numerator_cube;
      stage2_numerator_scaled <= stage1_numerator_scaled;
      stage2_determinant_fifth_inverse <= determinant_fifth_inverse;
      stage2_determinant_zero <= stage1_determinant == '0;
    end
  end

  // Stage 3: the cubic y^3 + a y + b with z = y + S1, a = A / D and b = D.
  // v = b t with t^2 + t = a^3 / b^2 solves v^2 + b v + a^3 = 0. Of the two
  // solutions t we take the one with bit 0 set, so that v is never zero.

  element_t quadratic_solution;

  assign quadratic_solution = linear_apply(QUADRATIC, gf_multiply(stage2_numerator_cube, stage2_determinant_fifth_inverse)) ^ 10'd1;

  element_t stage3_cube;
  element_t stage3_coefficient;
  logic     stage3_determinant_zero;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_cube <= gf_multiply(stage2_determinant, quadratic_solution);
      stage3_coefficient <= gf_multiply(stage2_numerator_scaled, stage2_determinant_fifth_inverse);
      stage3_determinant_zero <= stage2_determinant_zero;
    end
  end

  // Stage 4: cube root u = v^114, exact for cubes because 3 * 114 = 1
  // modulo 341, and 1 / v

  element_t root_part;
  element_t cube_inverse;

  assign root_part = gf_multiply(gf_multiply(linear_apply(POWER_64, stage3_cube), linear_apply(POWER_32, stage3_cube)),
                                 gf_multiply(linear_apply(SIXTEENTH, stage3_cube), linear_apply(SQUARE, stage3_cube)));

  uaru_gf_inverse u_cube_inverse (
    .value(stage3_cube),
    .inverse(cube_inverse)
  );

  element_t stage4_root_part;
  element_t stage4_cube_inverse;
  element_t stage4_coefficient;
  logic     stage4_determinant_zero;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage4_root_part <= root_part;
      stage4_cube_inverse <= cube_inverse;
      stage4_coefficient <= stage3_coefficient;
      stage4_determinant_zero <= stage3_determinant_zero;
    end
  end

  // Stage 5: roots y_i = u w^i + (a / u) w^-i with a / u = a u^2 / v, where
  // w = alpha^341 is a cube root of unity. If v is no cube, the roots are
  // wrong and the syndrome check rejects them.

  element_t partner;
  element_t [2:0] locator;

  assign partner = gf_multiply(gf_multiply(stage4_coefficient, stage4_cube_inverse), linear_apply(SQUARE, stage4_root_part));

  // D = 0 leaves the single root S1
  always_comb begin
    locator[0] = stage4_root_part ^ partner ^ syndrome[4][9:0];
    locator[1] = linear_apply(TIMES_W, stage4_root_part) ^ linear_apply(TIMES_W_SQUARE, partner) ^ syndrome[4][9:0];
    locator[2] = linear_apply(TIMES_W_SQUARE, stage4_root_part) ^ linear_apply(TIMES_W, partner) ^ syndrome[4][9:0];
    if (stage4_determinant_zero) begin
      locator[0] = syndrome[4][9:0];
      locator[1] = '0;
      locator[2] = '0;
    end
  end

  element_t [2:0] stage5_locator;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage5_locator <= locator;
    end
  end

  // Stage 6: syndrome of the roots against the word, logarithms

  element_t [2:0] root_cube;
  element_t [2:0] root_fifth;
  subfield_t [2:0] norm_term;
  element_t [2:0] ratio_term;
  logic syndrome_match;

  for (genvar i = 0; i < 3; i++) begin : g_root
    assign root_cube[i] = gf_multiply(stage5_locator[i], linear_apply(SQUARE, stage5_locator[i]));
    assign root_fifth[i] = gf_multiply(stage5_locator[i], linear_apply(FOURTH, stage5_locator[i]));

    uaru_gf_log u_log (
      .value(stage5_locator[i]),
      .norm_term(norm_term[i]),
      .ratio_term(ratio_term[i])
    );
  end

  assign syndrome_match = (stage5_locator[0] ^ stage5_locator[1] ^ stage5_locator[2]) == syndrome[5][9:0]
                        && (root_cube[0] ^ root_cube[1] ^ root_cube[2]) == syndrome[5][19:10]
                        && (root_fifth[0] ^ root_fifth[1] ^ root_fifth[2]) == syndrome[5][29:20];

  logic           stage6_match;
  logic [2:0]     stage6_nonzero;
  subfield_t [2:0] stage6_norm_term;
  element_t [2:0] stage6_ratio_term;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage6_match <= syndrome_match;
      for (int i = 0; i < 3; i++) begin
        stage6_nonzero[i] <= |stage5_locator[i];
      end
      stage6_norm_term <= norm_term;
      stage6_ratio_term <= ratio_term;
    end
  end

  // Stage 7: positions, parity rule, ascending order.
  // Absent roots take position 1023, which sorts last and is exactly the
  // entry that the parity rule adds.

  element_t [2:0] sort_key;
  logic [1:0] root_count;
  logic parity_add;
  logic set_found;
  logic [1:0] set_size;
  logic greater_01;
  logic greater_02;
  logic greater_12;
  logic [1:0] rank [3];
  element_t [2:0] sorted;
  element_t [2:0] flip_position;
  element_t alpha_component;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      sort_key[i] = stage6_nonzero[i] ? add_modulo_1023({2{stage6_norm_term[i]}}, stage6_ratio_term[i]) : 10'd1023;
    end
  end

  assign root_count = 2'(stage6_nonzero[0]) + 2'(stage6_nonzero[1]) + 2'(stage6_nonzero[2]);
  assign parity_add = root_count[0] ^ parity[6];
  assign set_found = stage6_match && !(parity_add && root_count == 2'd3);
  assign set_size = root_count + 2'(parity_add);

  // Stable ranks, ties broken by index
  assign greater_01 = sort_key[0] > sort_key[1];
  assign greater_02 = sort_key[0] > sort_key[2];
  assign greater_12 = sort_key[1] > sort_key[2];
  assign rank[0] = 2'(greater_01) + 2'(greater_02);
  assign rank[1] = 2'(!greater_01) + 2'(greater_12);
  assign rank[2] = 2'(!greater_02) + 2'(!greater_12);

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      sorted[s] = '0;
      for (int i = 0; i < 3; i++) begin
        if (rank[i] == 2'(s)) begin
          sorted[s] = sorted[s] | sort_key[i];
        end
      end
      flip_position[s] = 2'(s) < set_size ? sorted[s] : '0;
    end
  end

  assign alpha_component = gf_multiply(ALPHA_HIGH[{2'b00, component[6][8:5]}], ALPHA_LOW[{1'b0, component[6][4:0]}]);

  // Entries of the merged set M: the old entries 0 to 2, then E ascending as
  // 3 to 5. A position in both toggles off. The compare runs on the unsorted
  // roots beside the sort, and the rank moves its result to E's order.
  // An entry at p >= 512 is held while the boundary is not carried, because
  // the carry-in still has to read it from the record.
  element_t [2:0] old_entry;
  logic [2:0] old_valid;
  logic [2:0] in_set;
  logic [2:0][2:0] same;
  logic [2:0] root_cancelled;
  logic [5:0] member;
  logic [5:0] held;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      old_entry[j] = record[6][10*j +: 10];
      old_valid[j] = 2'(j) < record[6][31:30];
    end
    for (int i = 0; i < 3; i++) begin
      in_set[i] = rank[i] < set_size;
    end
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        same[j][i] = old_valid[j] && in_set[i] && old_entry[j] == sort_key[i];
      end
    end
    for (int i = 0; i < 3; i++) begin
      root_cancelled[i] = same[0][i] | same[1][i] | same[2][i];
    end
    for (int j = 0; j < 3; j++) begin
      member[j] = old_valid[j] && !(|same[j]);
      held[j] = old_entry[j][9] && !carried[6];
    end
    for (int s = 0; s < 3; s++) begin
      member[3 + s] = 2'(s) < set_size;
      for (int i = 0; i < 3; i++) begin
        if (rank[i] == 2'(s) && root_cancelled[i]) begin
          member[3 + s] = 1'b0;
        end
      end
      held[3 + s] = flip_position[s][9] && !carried[6];
    end
  end

  logic           stage7_found;
  logic [1:0]     stage7_set_size;
  element_t [2:0] stage7_flip_position;
  element_t       stage7_alpha_component;
  logic [5:0]     stage7_member;
  logic [5:0]     stage7_held;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage7_found <= set_found;
      stage7_set_size <= set_size;
      stage7_flip_position <= flip_position;
      stage7_alpha_component <= alpha_component;
      stage7_member <= member;
      stage7_held <= held;
    end
  end

  // Stage 8: rule 2, spill and the new record. Free entries of M leave in
  // M's order: as many as keep three in the record, or up to three when the
  // spill register is free. The others stay in M's order.

  element_t [5:0] candidate;
  logic [5:0] free;
  logic [2:0] held_count;
  logic [2:0] merged_count;
  logic [2:0] needed;
  logic [2:0] free_before [6];
  logic [5:0] spill;
  logic [5:0] stay;
  logic [2:0] stay_before [6];
  logic [31:0] merged_record;
  element_t [2:0] spill_position;
  logic [1:0] spill_count;
  logic low_flip;
  logic commit;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      candidate[j] = record[7][10*j +: 10];
      candidate[3 + j] = stage7_flip_position[j];
    end
    free = stage7_member & ~stage7_held;
    held_count = '0;
    merged_count = '0;
    for (int q = 0; q < 6; q++) begin
      held_count = held_count + 3'(stage7_member[q] & stage7_held[q]);
      merged_count = merged_count + 3'(stage7_member[q]);
    end
    needed = (merged_count > 3'd3) ? merged_count - 3'd3 : 3'd0;
    free_before[0] = '0;
    for (int q = 1; q < 6; q++) begin
      free_before[q] = free_before[q-1] + 3'(free[q-1]);
    end
    for (int q = 0; q < 6; q++) begin
      spill[q] = free[q] && free_before[q] < (in_spill_free ? 3'd3 : needed);
    end
    stay = stage7_member & ~spill;
  end

  always_comb begin
    stay_before[0] = '0;
    for (int q = 1; q < 6; q++) begin
      stay_before[q] = stay_before[q-1] + 3'(stay[q-1]);
    end
    merged_record = '0;
    spill_position = '0;
    spill_count = '0;
    for (int s = 0; s < 3; s++) begin
      for (int q = 0; q < 6; q++) begin
        if (stay[q] && stay_before[q] == 3'(s)) begin
          merged_record[10*s +: 10] = merged_record[10*s +: 10] | candidate[q];
        end
        if (spill[q] && free_before[q] == 3'(s)) begin
          spill_position[s] = spill_position[s] | candidate[q];
        end
      end
    end
    for (int q = 0; q < 6; q++) begin
      spill_count = spill_count + 2'(spill[q]);
    end
    merged_record[31:30] = 2'(stay_before[5] + 3'(stay[5]));
  end

  always_comb begin
    low_flip = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < stage7_set_size && !stage7_flip_position[i][9]) begin
        low_flip = 1'b1;
      end
    end
  end

  assign commit = decoded[7] && stage7_found && held_count <= 3'd3 && !(zero_start[7] && low_flip);

  element_t next_cube;
  element_t next_fifth;

  assign next_cube = gf_multiply(stage7_alpha_component, linear_apply(SQUARE, stage7_alpha_component));
  assign next_fifth = gf_multiply(stage7_alpha_component, linear_apply(FOURTH, stage7_alpha_component));

  logic commit_flag;

  always_ff @(posedge clk) begin
    if (advance) begin
      commit_flag <= commit;
      out_record <= commit ? merged_record : record[7];
      out_flip_count <= commit ? stage7_set_size : 2'd0;
      out_flip_position <= commit ? stage7_flip_position : '0;
      out_spill_count <= commit ? spill_count : 2'd0;
      out_spill_position <= commit ? spill_position : '0;
      out_update_next[29:0] <= {next_fifth, next_cube, stage7_alpha_component};
      // Component 511 towards the previous boundary hits position 1023
      if (component[7] == 9'd511) begin
        out_update_previous[29:0] <= '0;
      end else begin
        out_update_previous[29:0] <= {linear_apply(TIMES_ALPHA_2560, next_fifth),
                                      linear_apply(TIMES_ALPHA_1536, next_cube),
                                      linear_apply(TIMES_ALPHA_512, stage7_alpha_component)};
      end
    end
  end

  // Flags are qualified here because the datapath registers have no reset
  // Every update word flips the parity bit
  assign out_update_next[31:30] = 2'b01;
  assign out_update_previous[31:30] = 2'b01;

  assign out_valid = valid[LATENCY];
  assign out_slot = slot[LATENCY];
  assign out_component = component[LATENCY];
  assign out_decoded = valid[LATENCY] && decoded[LATENCY];
  assign out_commit = valid[LATENCY] && commit_flag;
  assign out_reject = valid[LATENCY] && decoded[LATENCY] && !commit_flag;

endmodule
