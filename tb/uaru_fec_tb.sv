// Uaru-FEC top-level testbench, self-checking at the ports

module uaru_fec_tb;

  localparam int SLOTS = 6;
  localparam int COMPONENTS = 512;
  localparam int EPOCH_CAP_RESET = 2560;
  localparam int CASE_WORDS = 65536;

  localparam logic [3:0] TYPE_SYNDROMES = 4'd1;
  localparam logic [3:0] TYPE_FLUSH = 4'd2;
  localparam logic [3:0] TYPE_BIST = 4'd3;
  localparam logic [3:0] TYPE_CONFIG = 4'd4;

  localparam logic [1:0] KIND_FLIP = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // Pseudo-random source
  // Each process draws from its own generator, so the sequence does not depend
  // on how a simulator orders processes within a time step.
  class Random;
    logic [63:0] state;

    function new(longint unsigned start);
      state = start ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      int unsigned value;
      value = next() % limit;
      return int'(value);
    endfunction

    function logic [63:0] word();
      logic [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction
  endclass

  // Error pattern of one stream plan
  class Plan;
    string name;
    int first;
    int count;
    bit zero;
    bit clean;
    logic [33:0] errors[$];
    int block_start[int];
    int block_size[int];

    function new(string plan_name, int first_boundary, int boundaries, bit zero_flag);
      name = plan_name;
      first = first_boundary;
      count = boundaries;
      zero = zero_flag;
      clean = 1'b1;
    endfunction

    function void add(int block, int row, int column);
      errors.push_back({block[15:0], row[8:0], column[8:0]});
    endfunction

    function void index();
      errors.sort();
      block_start.delete();
      block_size.delete();
      foreach (errors[i]) begin
        int block;
        block = int'(errors[i][33:18]);
        if (!block_size.exists(block)) begin
          block_start[block] = i;
          block_size[block] = 0;
        end
        block_size[block] = block_size[block] + 1;
      end
    endfunction

    function int errors_in(int block);
      if (block_size.exists(block)) begin
        return block_size[block];
      end
      return 0;
    endfunction
  endclass

  // One stream as the block sees it, with the flips still owed per block
  class Stream;
    Plan plan;
    int first;
    int newest;
    bit zero;
    bit keep_before;
    bit dirty;
    int rejected;
    int first_rejected;
    bit ended;
    bit abandoned;
    bit finished;
    bit open_difference[longint];
    int block_difference[int];
    int records_at[longint];

    function new(Plan stream_plan, int number, bit zero_flag);
      plan = stream_plan;
      first = number;
      newest = number;
      zero = zero_flag;
      keep_before = 1'b0;
      dirty = 1'b0;
      rejected = 0;
      first_rejected = -1;
      ended = 1'b0;
      abandoned = 1'b0;
      finished = 1'b0;
    endfunction

    function void toggle(int block, int row, int column);
      longint key;
      key = longint'({block[15:0], row[8:0], column[8:0]});
      if (!block_difference.exists(block)) begin
        block_difference[block] = 0;
      end
      if (open_difference.exists(key)) begin
        open_difference.delete(key);
        block_difference[block] = block_difference[block] - 1;
      end else begin
        open_difference[key] = 1'b1;
        block_difference[block] = block_difference[block] + 1;
      end
    endfunction

    function void count_record(int block, int row, int column);
      longint key;
      key = longint'({block[15:0], row[8:0], column[8:0]});
      records_at[key] = records_at.exists(key) ? records_at[key] + 1 : 1;
    endfunction

    // Positions of a block, or of every block when block is -1, that were
    // sent more than once
    function int repeated_in(int block);
      int count;
      count = 0;
      foreach (records_at[key]) begin
        if ((block < 0 || int'(key[33:18]) == block) && records_at[key] > 1) begin
          count++;
        end
      end
      return count;
    endfunction

    function void load_block(int block);
      if (plan.block_size.exists(block)) begin
        for (int i = plan.block_start[block]; i < plan.block_start[block] + plan.block_size[block]; i++) begin
          toggle(block, int'(plan.errors[i][17:9]), int'(plan.errors[i][8:0]));
        end
      end
    endfunction

    function int owed(int block);
      if (block_difference.exists(block)) begin
        return block_difference[block];
      end
      return 0;
    endfunction
  endclass

  class ResidentBoundary;
    int number;
    Stream stream;
    int ingest_end;
  endclass

  // Run options
  string test_name;
  string run_names[$];
  string run_name;
  string case_name;
  real period_ns = 0.0;
  real test_period_ns = 0.0;
  int seed;
  int flush_padding;
  int stuck_bank;
  logic [11:0] bist_expected;

  // Ports; clk starts low so that no simulator sees an edge at time 0
  logic        clk = 1'b0;
  logic        rst_n;
  logic        test_clk;
  logic        test_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire         scan_phase;
  logic        ing_valid;
  wire         ing_ready;
  logic [63:0] ing_data;
  logic        ing_first;
  logic        ing_last;
  wire         ret_valid;
  logic        ret_ready;
  wire  [47:0] ret_data;
  wire         bist_done;
  wire  [11:0] bist_fail;

  uaru_fec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_first  (ing_first),
    .ing_last   (ing_last),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data),
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_phase (scan_phase),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Miss reporting
  int cycle = 0;
  int misses = 0;
  int max_cycles = 100000;

  function void miss(string text);
    misses++;
    if (misses <= 40) begin
      $display("MISS %0d ns: %s", $time, text);
    end
  endfunction

  // Observers of the make builds report at this event, one cycle before the
  // verdict, over the busy window of the workload
  event report_due;
  real busy_from_ns = 0.0;
  real busy_to_ns = 0.0;

  task automatic finish_run();
    -> report_due;
    @(negedge clk);
    $display("RESULT test=%s misses=%0d cycles=%0d", test_name, misses, cycle);
    if (misses != 0) begin
      $display("BENCH FAIL");
      $error("%0d misses", misses);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // GF(2^10) tables
  logic [9:0] power_of_alpha [1023];

  function automatic logic [31:0] error_syndrome(int position);
    logic [31:0] word;
    word = 32'd0;
    word[30] = 1'b1;
    if (position < 1023) begin
      word[9:0] = power_of_alpha[position];
      word[19:10] = power_of_alpha[(3 * position) % 1023];
      word[29:20] = power_of_alpha[(5 * position) % 1023];
    end
    return word;
  endfunction

  initial begin
    logic [10:0] element;
    element = 11'd1;
    for (int i = 0; i < 1023; i++) begin
      power_of_alpha[i] = element[9:0];
      element = element << 1;
      if (element[10]) begin
        element = element ^ 11'h409;
      end
    end
  end

  // Boundary syndromes
  logic [31:0] syndrome_words [COMPONENTS];

  function automatic void compute_syndromes(Plan plan, int number);
    int boundary;
    int previous;
    boundary = number & 16'hFFFF;
    previous = (boundary - 1) & 16'hFFFF;
    for (int r = 0; r < COMPONENTS; r++) begin
      syndrome_words[r] = 32'd0;
    end
    if (plan.block_size.exists(previous)) begin
      for (int i = plan.block_start[previous]; i < plan.block_start[previous] + plan.block_size[previous]; i++) begin
        int row;
        int column;
        row = int'(plan.errors[i][17:9]);
        column = int'(plan.errors[i][8:0]);
        syndrome_words[column] = syndrome_words[column] ^ error_syndrome(row);
      end
    end
    if (plan.block_size.exists(boundary)) begin
      for (int i = plan.block_start[boundary]; i < plan.block_start[boundary] + plan.block_size[boundary]; i++) begin
        int row;
        int column;
        row = int'(plan.errors[i][17:9]);
        column = int'(plan.errors[i][8:0]);
        syndrome_words[row] = syndrome_words[row] ^ error_syndrome(512 + column);
      end
    end
  endfunction

  // Clocks
  logic test_clock_running = 1'b0;
  logic test_clock_level = 1'b0;

  initial begin
    wait (period_ns > 0.0);
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  initial begin
    wait (test_period_ns > 0.0);
    #(test_period_ns / 4.0);
    forever begin
      if (test_clock_running) begin
        test_clk = ~test_clk;
      end else begin
        test_clk = test_clock_level;
      end
      #(test_period_ns / 2.0);
    end
  end

  // Retire ready policy
  // 0 always ready, 1 ready with the given percentage, 2 held off, 3 ready
  // one cycle in four
  int retire_policy = 0;
  bit spill_stall = 1'b0;
  int retire_ready_percent = 100;
  Random retire_random;

  always @(negedge clk) begin
    case (retire_policy)
      0: ret_ready = 1'b1;
      1: ret_ready = (retire_random.below(100) < retire_ready_percent);
      3: ret_ready = (cycle % 4 == 0);
      default: ret_ready = 1'b0;
    endcase
  end

  // Scan inputs are ignored in func mode, so they carry noise
  Random scan_random;

  always @(negedge clk) begin
    if (!test_mode) begin
      scan_in = scan_random.next();
    end
  end

  // Scoreboard state
  int reset_low_run = 0;
  int reset_high_run = 0;
  bit in_reset = 1'b0;
  bit first_after_reset = 1'b0;
  int release_cycle = -1;
  int ingest_cycle = -1;
  int header_cycle = -1;
  bit functional_checks = 1'b0;

  Plan current_plan;
  Stream streams[$];
  ResidentBoundary resident[$];

  bit packet_open = 1'b0;
  logic [63:0] packet_header;
  int packet_payload = 0;
  int packet_admit_cycle = 0;
  real packet_admit_time = 0.0;

  int last_retired = -1;
  bit previous_end_dirty = 1'b0;
  int epoch_cap = EPOCH_CAP_RESET;
  bit cut_zero_armed = 1'b0;
  int cut_zero_wait = 0;
  bit expect_no_rejects = 1'b1;

  int malformed_sent = 0;
  int malformed_pending = 0;
  int malformed_reported = 0;
  int malformed_saturated = 0;
  int cut_reported = 0;
  int rejected_reported = 0;
  int boundaries_accepted = 0;
  int boundaries_retired = 0;
  int flips_retired = 0;
  int ingest_beats = 0;
  int resets_seen = 0;
  int retired_before_reset = -1;
  int young_flips = 0;
  int cut_per_end[$];
  logic [33:0] flip_order[$];
  int end_order[$];

  int admit_cycles[$];
  // Cycles that an offered beat has waited with ing_valid high and ing_ready
  // low, the stall that the syndrome generator must absorb, and the longest
  int beat_wait = 0;
  int beat_wait_longest = 0;
  real admit_times[$];
  int ingest_end_cycles[$];
  real ingest_end_times[$];
  int end_cycles[$];
  int retire_record_cycles[$];
  int ingest_beat_cycles[$];

  logic held_valid = 1'b0;
  logic [47:0] held_data;

  int bist_state = 0;
  int bist_request_cycle = 0;
  bit bist_seen_low = 1'b0;
  logic [11:0] bist_fail_held;
  int bist_cycles = 0;
  int bist_runs = 0;

  function automatic bit header_ends_stream(logic [63:0] header, logic last);
    Stream stream;
    if (streams.size() == 0) begin
      return 1'b0;
    end
    stream = streams[streams.size() - 1];
    if (stream.ended || stream.abandoned) begin
      return 1'b0;
    end
    if ((header[3:0] == TYPE_FLUSH || header[3:0] == TYPE_BIST) && last) begin
      return 1'b1;
    end
    if (header[3:0] == TYPE_SYNDROMES && int'(header[31:16]) != ((stream.newest + 1) & 16'hFFFF)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void end_stream();
    if (streams.size() != 0) begin
      Stream stream;
      stream = streams[streams.size() - 1];
      if (!stream.abandoned) begin
        stream.ended = 1'b1;
      end
    end
  endfunction

  function automatic void count_malformed(string reason);
    malformed_sent++;
    malformed_pending++;
    if (run_name == "malformed" && malformed_sent <= 20) begin
      $display("NOTE %0d ns: malformed packet (%s)", $time, reason);
    end
  endfunction

  function automatic void accept_syndromes(logic [63:0] header);
    int number;
    bit zero;
    Stream stream;
    ResidentBoundary boundary;
    number = int'(header[31:16]);
    zero = header[4];
    if (current_plan == null || ((number - current_plan.first) & 16'hFFFF) >= current_plan.count) begin
      $fatal(1, "bench: boundary %0d is outside the current plan", number);
    end
    stream = null;
    if (streams.size() != 0) begin
      stream = streams[streams.size() - 1];
      if (stream.ended || stream.abandoned || number != ((stream.newest + 1) & 16'hFFFF)) begin
        stream.ended = !stream.abandoned;
        stream = null;
      end
    end
    if (stream == null) begin
      stream = new(current_plan, number, zero);
      streams.push_back(stream);

      // The block before stays as it is when known zero or already final
      stream.keep_before = zero || (last_retired >= 0 && number == ((last_retired + 1) & 16'hFFFF));
      stream.dirty = !current_plan.clean || (stream.keep_before && current_plan.errors_in((number - 1) & 16'hFFFF) != 0);
      if (!stream.keep_before) begin
        stream.load_block((number - 1) & 16'hFFFF);
      end
    end else begin
      stream.newest = number;
    end
    stream.load_block(number);
    boundary = new;
    boundary.number = number;
    boundary.stream = stream;
    boundary.ingest_end = cycle;
    resident.push_back(boundary);
    boundaries_accepted++;
    admit_cycles.push_back(packet_admit_cycle);
    admit_times.push_back(packet_admit_time);
    ingest_end_cycles.push_back(cycle);
    ingest_end_times.push_back($realtime);
  endfunction

  function automatic void accept_config(logic [63:0] header);
    int value;
    value = int'(header[47:32]);
    epoch_cap = value;
    if (value == 0) begin
      if (!cut_zero_armed) begin
        cut_zero_armed = 1'b1;
        cut_zero_wait = (resident.size() == 0) ? 0 : 2;
      end
    end else begin
      cut_zero_armed = 1'b0;
    end
  endfunction

  function automatic void close_packet();
    logic [3:0] kind;
    kind = packet_header[3:0];
    packet_open = 1'b0;
    case (kind)
      TYPE_SYNDROMES: begin
        if (packet_payload == 256) begin
          accept_syndromes(packet_header);
        end else begin
          count_malformed($sformatf("syndrome packet of %0d payload beats", packet_payload));
        end
      end
      TYPE_FLUSH, TYPE_BIST: begin
        if (packet_payload == 0) begin
          end_stream();
          if (kind == TYPE_BIST) begin
            bist_state = 1;
            bist_request_cycle = cycle;
            bist_seen_low = !bist_done;
          end
        end else begin
          count_malformed("flush or BIST packet with payload");
        end
      end
      TYPE_CONFIG: begin
        if (packet_payload == 0 && packet_header[15:8] == 8'h00) begin
          accept_config(packet_header);
        end else begin
          count_malformed("configuration packet with payload or unknown address");
        end
      end
      default: begin
        count_malformed("unknown type");
      end
    endcase
  endfunction

  function automatic void ingest_transfer(logic [63:0] data, logic first, logic last);
    ingest_beats++;
    ingest_cycle = cycle;
    if (bist_state == 1) begin
      miss("ingest beat accepted while a BIST packet waits for its run to end");
    end
    ingest_beat_cycles.push_back(cycle);
    if (first) begin
      header_cycle = cycle;
      if (packet_open) begin
        count_malformed("ing_first inside a packet");
      end
      packet_open = 1'b1;
      packet_header = data;
      packet_payload = 0;
      if (data[3:0] == TYPE_SYNDROMES) begin
        if (int'(data[31:16]) != ((stream_newest() + 1) & 16'hFFFF)) begin
          end_stream();
        end
      end
      if (last) begin
        close_packet();
      end
    end else if (packet_open) begin
      // The first payload beat is written into a free slot
      if (packet_payload == 0 && packet_header[3:0] == TYPE_SYNDROMES) begin
        packet_admit_cycle = cycle;
        packet_admit_time = $realtime;
        if (resident.size() >= SLOTS) begin
          miss($sformatf("payload of boundary %0d accepted with %0d boundaries resident", int'(packet_header[31:16]),
                         resident.size()));
        end
      end
      packet_payload++;
      if (last) begin
        close_packet();
      end
    end
  endfunction

  function automatic int stream_newest();
    if (streams.size() == 0) begin
      return -2;
    end
    return streams[streams.size() - 1].newest;
  endfunction

  function automatic void finalize_block(Stream stream, int block);
    int owed;
    owed = stream.owed(block);
    if (owed != 0) begin
      int shown;
      shown = 0;
      miss($sformatf("block %h is final with %0d positions where flips and injected errors differ", 16'(block), owed));
      foreach (stream.open_difference[key]) begin
        if (int'(key[33:18]) == block && shown < 4) begin
          $display("      block %h row %0d column %0d", 16'(block), int'(key[17:9]), int'(key[8:0]));
          shown++;
        end
      end
    end
    stream.block_difference.delete(block);
  endfunction

  // Flip records
  // Flips of blocks k-1 to k+5 interleave, and a position can come twice (a
  // spilled flip and its later undo). The frame model XORs each one into its
  // block and judges the block when an end record makes it final. The walk's
  // old per-record checks (component order, at most three flips and no
  // repeated position per component) no longer hold for what the port sends,
  // so they are gone.
  function automatic void retire_flip(logic [47:0] record);
    ResidentBoundary owner;
    Stream stream;
    int block;
    int row;
    int column;
    int oldest;
    int offset;
    block = int'(record[45:30]);
    row = int'(record[29:21]);
    column = int'(record[20:12]);
    if (record[11:0] != 12'd0) begin
      miss($sformatf("flip record %h has unused bits set", record));
    end
    if (resident.size() == 0) begin
      miss($sformatf("flip record of block %h row %0d column %0d with no boundary resident", 16'(block), row, column));
      return;
    end

    // Only blocks k-1 to the newest are not final
    oldest = resident[0].number;
    offset = (block - oldest + 1) & 16'hFFFF;
    if (offset > resident.size()) begin
      if (((oldest - 1 - block) & 16'hFFFF) < 16'h8000) begin
        miss($sformatf("flip of block %h row %0d column %0d arrives after the end record that made the block final",
                       16'(block), row, column));
      end else begin
        miss($sformatf("flip of block %h row %0d column %0d, beyond the newest resident boundary %h", 16'(block), row,
                       column, 16'(resident[resident.size() - 1].number)));
      end
      return;
    end
    owner = resident[(offset == 0) ? 0 : offset - 1];
    stream = owner.stream;
    if (offset == 0 && oldest == stream.first && stream.keep_before) begin
      miss($sformatf("boundary %h, first of its stream, flips block %h row %0d column %0d, which must stay as it is",
                     16'(oldest), 16'(block), row, column));
    end

    // Block b gets flips from boundary b at 512 and above, held until the
    // carry-in into b+1 has ended, and from b+1 below 512, which is swept
    // only after that carry-in. The carry-in reads 512 records at one per
    // cycle from the end of b+1's ingest, which is the bound seen here.
    // Without a successor only the final walk of a stream's last boundary
    // may send the block.
    if (!(offset == 0 && oldest == stream.first)) begin
      if (offset < resident.size() && resident[offset].stream == stream) begin
        if (cycle - resident[offset].ingest_end <= COMPONENTS) begin
          miss($sformatf("flip of block %h row %0d column %0d %0d cycles after the ingest of boundary %h ended, before its carry-in can end",
                         16'(block), row, column, cycle - resident[offset].ingest_end, 16'(resident[offset].number)));
        end
      end else if (!(stream.ended && owner == resident[0] && owner.number == stream.newest)) begin
        miss($sformatf("flip of block %h row %0d column %0d while boundary %h has no carried successor and is not retiring",
                       16'(block), row, column, 16'(owner.number)));
      end
    end
    if (offset >= 2) begin
      young_flips++;
    end
    stream.toggle(block, row, column);
    stream.count_record(block, row, column);
    flip_order.push_back({block[15:0], row[8:0], column[8:0]});
    flips_retired++;
  endfunction

  function automatic void retire_end(logic [47:0] record);
    ResidentBoundary boundary;
    Stream stream;
    int number;
    bit last;
    int rejected;
    int cut;
    int malformed;
    bit last_expected;
    number = int'(record[45:30]);
    last = record[29];
    rejected = int'(record[28:17]);
    cut = int'(record[16:9]);
    malformed = int'(record[8:1]);
    if (record[0] != 1'b0) begin
      miss($sformatf("end record %h has bit 0 set", record));
    end
    if (resident.size() == 0) begin
      miss($sformatf("end record of boundary %0d with no boundary resident", number));
      return;
    end
    boundary = resident.pop_front();
    stream = boundary.stream;
    boundaries_retired++;
    if (number != boundary.number) begin
      miss($sformatf("end record of boundary %0d where boundary %0d is the oldest", number, boundary.number));
    end
    last_expected = 1'b0;
    if (boundary.number == stream.newest) begin
      if (!stream.ended && !(ing_valid && ing_first && header_ends_stream(ing_data, ing_last))) begin
        miss($sformatf("boundary %0d, the newest of a live stream, is retired", boundary.number));
      end
      last_expected = 1'b1;
    end
    if (last != last_expected) begin
      miss($sformatf("end record of boundary %0d has last-of-stream %0d, expected %0d", number, last, last_expected));
    end

    // Counts; a saturated field stands for every packet still pending
    if (malformed == 255 && malformed_pending >= 255) begin
      malformed_saturated++;
      malformed_pending = 0;
    end else if (malformed > malformed_pending) begin
      miss($sformatf("end record of boundary %0d counts %0d malformed packets, only %0d sent since", number,
                     malformed, malformed_pending));
      malformed_pending = 0;
    end else begin
      malformed_pending = malformed_pending - malformed;
    end
    malformed_reported += malformed;
    cut_reported += cut;
    cut_per_end.push_back(cut);
    end_cycles.push_back(cycle);
    end_order.push_back(flip_order.size());
    rejected_reported += rejected;
    stream.rejected += rejected;
    if (boundary.number == stream.first) begin
      stream.first_rejected = rejected;
    end
    if (expect_no_rejects && !stream.dirty && !previous_end_dirty && rejected != 0) begin
      miss($sformatf("end record of boundary %0d counts %0d rejected decodes where every component is decodable",
                     number, rejected));
    end
    if (cut_zero_armed) begin
      if (cut_zero_wait > 0) begin
        cut_zero_wait--;
      end else if (cut != 0) begin
        miss($sformatf("end record of boundary %0d counts %0d cut sweeps with the epoch cap off", number, cut));
      end
    end

    last_retired = boundary.number;
    previous_end_dirty = stream.dirty;

    // Blocks that are now final
    finalize_block(stream, (boundary.number - 1) & 16'hFFFF);
    if (last) begin
      finalize_block(stream, boundary.number);
      stream.finished = 1'b1;
    end
  endfunction

  // Monitor
  // Inputs change on the falling edge, so every value here is the one the
  // block samples on this rising edge.
  always @(posedge clk) begin
    cycle++;

    // Reset as the block sees it: two synchronizer flops, then gated outputs
    if (rst_n !== 1'b1) begin
      reset_low_run++;
      reset_high_run = 0;
    end else begin
      reset_high_run++;
      if (reset_high_run > 3) begin
        reset_low_run = 0;
      end
    end
    if (reset_low_run == 3 && reset_high_run == 0) begin
      take_reset();
    end
    first_after_reset = (reset_low_run >= 3 && reset_high_run == 3);
    in_reset = (reset_low_run >= 3) && !first_after_reset;
    if (first_after_reset) begin
      release_cycle = cycle;
      if (ing_valid === 1'b1 && ing_ready !== 1'b1) begin
        miss("a beat offered in the first cycle after reset is not accepted");
      end
    end

    if (functional_checks && !test_mode) begin
      if (in_reset) begin
        if (ing_ready !== 1'b0) begin
          miss($sformatf("ing_ready is %b in reset", ing_ready));
        end
        if (ret_valid !== 1'b0) begin
          miss($sformatf("ret_valid is %b in reset", ret_valid));
        end
        if (reset_low_run >= 4 && (bist_done !== 1'b0 || bist_fail !== 12'd0)) begin
          miss($sformatf("BIST status %b/%h in reset", bist_done, bist_fail));
        end
      end else begin
        check_outputs();
      end
    end

    if (cycle > max_cycles) begin
      miss($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
  end

  task automatic take_reset();
    if (functional_checks) begin
      resets_seen++;
      $display("NOTE %0d ns: reset takes effect with %0d boundaries resident", $time, resident.size());
    end
    functional_checks = 1'b1;
    foreach (streams[i]) begin
      if (!streams[i].finished) begin
        streams[i].abandoned = 1'b1;
      end
    end
    resident.delete();
    packet_open = 1'b0;
    retired_before_reset = last_retired;
    last_retired = -1;
    epoch_cap = EPOCH_CAP_RESET;
    cut_zero_armed = 1'b0;
    malformed_pending = 0;
    held_valid = 1'b0;
    bist_state = 0;
  endtask

  task automatic check_outputs();
    if ($isunknown(ing_ready) || $isunknown(ret_valid) || $isunknown(bist_done) || $isunknown(bist_fail) ||
        $isunknown(scan_phase)) begin
      miss($sformatf("unknown output: ing_ready %b ret_valid %b bist_done %b bist_fail %b scan_phase %b",
                     ing_ready, ret_valid, bist_done, bist_fail, scan_phase));
    end
    if (scan_phase !== 1'b0) begin
      miss("scan_phase is high in func mode");
    end

    // BIST status
    case (bist_state)
      0: begin
        if (bist_done !== 1'b0 || bist_fail !== 12'd0) begin
          miss($sformatf("BIST status %b/%h before any BIST run", bist_done, bist_fail));
        end
      end
      1: begin
        if (!bist_done) begin
          bist_seen_low = 1'b1;
        end else if (bist_seen_low) begin
          bist_state = 2;
          bist_cycles = cycle - bist_request_cycle;
          bist_fail_held = bist_fail;
          bist_runs++;
          $display("NOTE %0d ns: BIST done after %0d cycles, fail %h", $time, bist_cycles, bist_fail);
          if (bist_fail !== bist_expected) begin
            miss($sformatf("bist_fail is %h, expected %h", bist_fail, bist_expected));
          end
          if (resident.size() != 0) begin
            miss("BIST ended with boundaries resident");
          end
        end
        if (cycle - bist_request_cycle > 20000) begin
          miss("BIST did not end within 20,000 cycles of its packet");
          bist_state = 2;
          bist_fail_held = bist_fail;
        end
      end
      default: begin
        if (bist_done !== 1'b1 || bist_fail !== bist_fail_held) begin
          miss($sformatf("BIST status changed to %b/%h without a new run", bist_done, bist_fail));
          bist_fail_held = bist_fail;
        end
      end
    endcase

    // Retire hold
    if (held_valid) begin
      if (ret_valid !== 1'b1) begin
        miss("ret_valid fell while the record was held");
      end else if (ret_data !== held_data) begin
        miss($sformatf("ret_data changed from %h to %h while held", held_data, ret_data));
      end
    end
    held_valid = ret_valid && !ret_ready;
    held_data = ret_data;

    // Transfers; a record leaves before a beat of the same cycle enters
    if (ret_valid && ret_ready) begin
      if ($isunknown(ret_data)) begin
        miss($sformatf("ret_data %h is unknown", ret_data));
      end else if (ret_data[47:46] == KIND_FLIP) begin
        retire_flip(ret_data);
      end else if (ret_data[47:46] == KIND_END) begin
        retire_end(ret_data);
      end else begin
        miss($sformatf("record %h has kind %0d", ret_data, ret_data[47:46]));
      end
      retire_record_cycles.push_back(cycle);
    end
    if (in_reset) begin
      beat_wait = 0;
    end else if (ing_valid === 1'b1) begin
      if (ing_ready === 1'b1) begin
        beat_wait = 0;
      end else begin
        beat_wait++;
        beat_wait_longest = (beat_wait > beat_wait_longest) ? beat_wait : beat_wait_longest;
      end
    end
    if (ing_valid && ing_ready) begin
      ingest_transfer(ing_data, ing_first, ing_last);
    end

  endtask

  // Ingest driver
  Random ingest_random;
  int gap_percent = 0;
  int gap_longest = 1;

  task automatic drive_idle();
    logic [63:0] noise;
    noise = ingest_random.word();
    ing_valid = 1'b0;
    ing_data = noise;
    ing_first = noise[7];
    ing_last = noise[13];
  endtask

  // Called just after a falling edge, returns just after a falling edge
  task automatic send_beat(logic [63:0] data, logic first, logic last, int gap = -1);
    int idle;
    if (gap >= 0) begin
      idle = gap;
    end else if (gap_percent > 0 && ingest_random.below(100) < gap_percent) begin
      idle = 1 + ingest_random.below(gap_longest);
    end else begin
      idle = 0;
    end
    repeat (idle) begin
      drive_idle();
      @(negedge clk);
    end
    ing_valid = 1'b1;
    ing_data = data;
    ing_first = first;
    ing_last = last;
    do begin
      @(posedge clk);
    end while (ing_ready !== 1'b1);
    @(negedge clk);
    drive_idle();
  endtask

  function automatic logic [63:0] header_word(logic [3:0] kind, logic zero, logic [7:0] address, logic [15:0] number,
                                              logic [31:0] value);
    logic [63:0] word;
    // Ignored header bits carry noise
    word = ingest_random.word();
    word[3:0] = kind;

    // Half the headers of other types carry address 0 and a small value,
    // which must not reach EPOCH_CAP
    if (kind != TYPE_CONFIG && word[5]) begin
      word[15:8] = 8'd0;
      word[47:32] = 16'(1 + ingest_random.below(64));
    end
    case (kind)
      TYPE_SYNDROMES: begin
        word[4] = zero;
        word[31:16] = number;
      end
      TYPE_CONFIG: begin
        word[15:8] = address;
        word[63:32] = value;
      end
      default: begin
      end
    endcase
    return word;
  endfunction

  // Syndrome packet; payload beats other than 256, or a header in the middle,
  // make it malformed
  task automatic send_syndromes(Plan plan, int number, logic zero = 1'b0, int beats = 256, int restart_at = -1,
                                int last_gap = -1);
    compute_syndromes(plan, number);
    send_beat(header_word(TYPE_SYNDROMES, zero, 8'd0, number[15:0], 32'd0), 1'b1, 1'b0);
    for (int i = 0; i < beats; i++) begin
      if (i == restart_at) begin
        return;
      end
      send_beat({syndrome_words[(2 * i + 1) % COMPONENTS], syndrome_words[(2 * i) % COMPONENTS]}, 1'b0,
                i == beats - 1, (i == beats - 1) ? last_gap : -1);
    end
  endtask

  task automatic send_flush();
    send_beat(header_word(TYPE_FLUSH, 1'b0, 8'd0, 16'd0, 32'd0), 1'b1, 1'b1);
  endtask

  task automatic send_bist();
    send_beat(header_word(TYPE_BIST, 1'b0, 8'd0, 16'd0, 32'd0), 1'b1, 1'b1);
  endtask

  task automatic send_config(logic [7:0] address, logic [15:0] value, int beats = 1);
    logic [31:0] word;
    word = ingest_random.next();
    word[15:0] = value;
    send_beat(header_word(TYPE_CONFIG, 1'b0, address, 16'd0, word), 1'b1, beats == 1);
    for (int i = 1; i < beats; i++) begin
      send_beat(ingest_random.word(), 1'b0, i == beats - 1);
    end
  endtask

  task automatic send_stream(Plan plan, int from, int to, bit zero_on_first = 1'b0);
    for (int k = from; k <= to; k++) begin
      send_syndromes(plan, k, (k == from) ? zero_on_first : 1'b0);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Waits until every accepted boundary has retired
  task automatic wait_retired(int limit);
    int waited;
    waited = 0;
    while ((resident.size() != 0 || packet_open) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (resident.size() != 0) begin
      miss($sformatf("%0d boundaries still resident %0d cycles after the last packet", resident.size(), limit));
    end
  endtask

  task automatic reset_both(int length, bit functional, bit test);
    @(negedge clk);
    if (functional) begin
      rst_n = 1'b0;
    end
    if (test) begin
      test_rst_n = 1'b0;
    end
    wait_cycles(length);
    rst_n = 1'b1;
    test_rst_n = 1'b1;
  endtask

  // Pattern generators
  Random plan_random;
  int row_count [int];
  int column_count [int];
  bit occupied [longint];

  function automatic int rows_in(int block, int row);
    int key;
    key = (block << 9) | row;
    return row_count.exists(key) ? row_count[key] : 0;
  endfunction

  function automatic int columns_in(int block, int column);
    int key;
    key = (block << 9) | column;
    return column_count.exists(key) ? column_count[key] : 0;
  endfunction

  // Places an error if every component that sees it stays at three or fewer
  function automatic bit place_error(Plan plan, int block, int row, int column);
    int seen_by_row;
    int seen_by_column;
    seen_by_row = columns_in(block - 1, row) + rows_in(block, row);
    seen_by_column = columns_in(block, column) + rows_in(block + 1, column);
    if (seen_by_row >= 3 || seen_by_column >= 3 || occupied.exists(longint'({block[15:0], row[8:0], column[8:0]}))) begin
      return 1'b0;
    end
    plan.add(block, row, column);
    occupied[longint'({block[15:0], row[8:0], column[8:0]})] = 1'b1;
    row_count[(block << 9) | row] = rows_in(block, row) + 1;
    column_count[(block << 9) | column] = columns_in(block, column) + 1;
    return 1'b1;
  endfunction

  // Sparse random errors; every component of every boundary sees at most three
  function automatic Plan random_plan(string name, int first, int count, bit zero, int per_block,
                                      int before_first = 0, Plan before_source = null);
    Plan plan;
    plan = new(name, first, count, zero);
    row_count.delete();
    column_count.delete();
    occupied.delete();

    // The raw errors of a block that an earlier stream already corrected
    if (before_source != null && before_source.block_size.exists(first - 1)) begin
      for (int i = before_source.block_start[first - 1]; i < before_source.block_start[first - 1] + before_source.block_size[first - 1]; i++) begin
        void'(place_error(plan, first - 1, int'(before_source.errors[i][17:9]), int'(before_source.errors[i][8:0])));
      end
    end
    for (int block = first - 1; block < first + count; block++) begin
      int wanted;
      int placed;
      int tries;
      wanted = (block == first - 1) ? (zero ? 0 : before_first) : per_block;
      placed = 0;
      tries = 0;
      while (placed < wanted && tries < 20 * wanted) begin
        int row;
        int column;
        // One draw per statement, since argument order is up to the simulator
        row = plan_random.below(512);
        column = plan_random.below(512);
        if (place_error(plan, block, row, column)) begin
          placed++;
        end
        tries++;
      end
    end
    plan.index();
    return plan;
  endfunction

  // Three errors in every component: blocks alternate between three errors in
  // every row and column and none
  function automatic Plan three_flip_plan(string name, int first, int count);
    Plan plan;
    plan = new(name, first, count, 1'b1);
    for (int block = first; block < first + count; block += 2) begin
      int multiplier;
      int offset [3];
      multiplier = 2 * plan_random.below(256) + 1;
      offset[0] = plan_random.below(512);
      offset[1] = (offset[0] + 1 + plan_random.below(255)) % 512;
      offset[2] = (offset[1] + 1 + plan_random.below(255)) % 512;
      if (offset[2] == offset[0]) begin
        offset[2] = (offset[2] + 1) % 512;
      end
      for (int row = 0; row < 512; row++) begin
        for (int j = 0; j < 3; j++) begin
          plan.add(block, row, (row * multiplier + offset[j]) % 512);
        end
      end
    end
    plan.index();
    return plan;
  endfunction

  // Errors on short diagonals next to the main one, so that the two components
  // sharing each bit sit at nearly the same place in their sweeps
  function automatic Plan diagonal_plan(string name, int first, int count);
    Plan plan;
    plan = new(name, first, count, 1'b1);
    for (int block = first; block < first + count; block++) begin
      int lines;
      int offset [2];
      lines = ((block - first) % 2 == 0) ? 2 : 1;
      offset[0] = plan_random.below(9) - 4;
      offset[1] = offset[0] + 1 + plan_random.below(4);
      for (int row = 0; row < 512; row++) begin
        for (int j = 0; j < lines; j++) begin
          plan.add(block, row, (row + offset[j] + 512) % 512);
        end
      end
    end
    plan.index();
    return plan;
  endfunction

  // Rows of block j that wait for a crossing update. Each row holds four
  // errors, so its own component of boundary j cannot decode. The crossing
  // component of j+1 for the first error sees only that error, and those for
  // the other three see three more errors each in block j+1. The row can
  // decode only after the exact update from j+1, and those three components
  // only after the row's own updates. Boundary j+1 must be the newest of its
  // stream, and the plan must hold no other errors in blocks j-1 to j+1.
  function automatic void add_relays(Plan plan, int block, int relays, int row_limit = 512);
    bit row_used [int];
    bit column_used [int];
    plan.clean = 1'b0;
    for (int relay = 0; relay < relays; relay++) begin
      int row;
      int columns [4];

      // Rows of both parities, so both banks of the slot take updates
      do begin
        row = 2 * plan_random.below(256) + relay % 2;
      end while (row_used.exists(row) || row >= row_limit);
      row_used[row] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        do begin
          columns[i] = plan_random.below(512);
        end while (column_used.exists(columns[i]));
        column_used[columns[i]] = 1'b1;
        plan.add(block, row, columns[i]);
      end

      // Three more errors in each later crossing component
      for (int i = 1; i < 4; i++) begin
        int first_column;
        first_column = plan_random.below(512);
        for (int j = 0; j < 3; j++) begin
          plan.add(block + 1, columns[i], (first_column + 100 * j) % 512);
        end
      end
    end
    plan.index();
  endfunction

  // Rows of four errors in every other block, each column of such a block
  // holding at most one of them. Boundary k cannot decode a row, so the
  // columns of boundary k+1 take every error below 512 after their
  // carry-in, and each of those decodes spills its free entry at once.
  function automatic Plan relay_plan(string name, int first, int count, bit zero, int rows_per_block);
    Plan plan;
    plan = new(name, first, count, zero);
    plan.clean = 1'b0;
    for (int block = first; block < first + count - 1; block += 2) begin
      bit row_used [int];
      bit column_used [int];
      for (int relay = 0; relay < rows_per_block; relay++) begin
        int row;
        do begin
          row = plan_random.below(512);
        end while (row_used.exists(row));
        row_used[row] = 1'b1;
        for (int i = 0; i < 4; i++) begin
          int column;
          do begin
            column = plan_random.below(512);
          end while (column_used.exists(column));
          column_used[column] = 1'b1;
          plan.add(block, row, column);
        end
      end
    end
    plan.index();
    return plan;
  endfunction

  // Places an error whatever the components that see it already hold
  function automatic void force_error(Plan plan, int block, int row, int column);
    plan.add(block, row, column);
    occupied[longint'({block[15:0], row[8:0], column[8:0]})] = 1'b1;
    row_count[(block << 9) | row] = rows_in(block, row) + 1;
    column_count[(block << 9) | column] = columns_in(block, column) + 1;
  endfunction

  // A first boundary that may not flip the block before, while every one of
  // its components sees three errors there, so every decode of it is
  // rejected for as long as it is resident. Random errors follow from the
  // second block on.
  // Row A of the second block holds three errors (a0 to a2) and the first
  // block one in column A, so component A of the second boundary sees four.
  // Component a0 of the third boundary sees only (A, a0) and corrects it in
  // its first sweep after its carry-in, and the components a1 and a2 wait
  // for the row with three more errors each. The second boundary's sweep
  // after that then decodes A, whose updates change both the first and the
  // third boundary just before the fourth is admitted.
  function automatic Plan blocked_start_plan(string name, int first, int count, int per_block);
    Plan plan;
    int row;
    int first_row;
    int columns [3];
    plan = new(name, first, count, 1'b1);
    plan.clean = 1'b0;
    row_count.delete();
    column_count.delete();
    occupied.delete();
    for (int column = 0; column < 512; column++) begin
      int rows [3];
      rows[0] = plan_random.below(512);
      rows[1] = (rows[0] + 1 + plan_random.below(255)) % 512;
      rows[2] = (rows[1] + 1 + plan_random.below(255)) % 512;
      for (int j = 0; j < 3; j++) begin
        plan.add(first - 1, rows[j], column);
      end
    end

    // Relay row of the second block
    row = plan_random.below(512);
    first_row = plan_random.below(512);
    force_error(plan, first, first_row, row);
    columns[0] = plan_random.below(512);
    columns[1] = (columns[0] + 1 + plan_random.below(255)) % 512;
    columns[2] = (columns[1] + 1 + plan_random.below(255)) % 512;
    for (int i = 0; i < 3; i++) begin
      force_error(plan, first + 1, row, columns[i]);
    end
    for (int i = 1; i < 3; i++) begin
      int first_column;
      first_column = plan_random.below(512);
      for (int j = 0; j < 3; j++) begin
        force_error(plan, first + 2, columns[i], (first_column + 100 * j) % 512);
      end
    end
    for (int block = first + 1; block < first + count; block++) begin
      int placed;
      int tries;
      placed = 0;
      tries = 0;
      while (placed < per_block && tries < 20 * per_block) begin
        int row;
        int column;
        row = plan_random.below(512);
        column = plan_random.below(512);
        if (place_error(plan, block, row, column)) begin
          placed++;
        end
        tries++;
      end
    end
    plan.index();
    return plan;
  endfunction

  // Three errors in every row and column of the first block, as in
  // three_flip_plan, except two relay rows below 500 (add_relays). The first
  // boundary's walk then has three entries in almost every record, and the
  // relay rows decode only after the second boundary's first sweep.
  function automatic Plan dense_relay_plan(string name, int first);
    Plan plan;
    bit relay_row [int];
    int multiplier;
    int offset [3];
    plan = new(name, first, 2, 1'b1);
    add_relays(plan, first, 2, 500);
    foreach (plan.errors[i]) begin
      if (int'(plan.errors[i][33:18]) == first) begin
        relay_row[int'(plan.errors[i][17:9])] = 1'b1;
      end
    end
    multiplier = 2 * plan_random.below(256) + 1;
    offset[0] = plan_random.below(512);
    offset[1] = (offset[0] + 1 + plan_random.below(255)) % 512;
    offset[2] = (offset[1] + 1 + plan_random.below(255)) % 512;
    if (offset[2] == offset[0]) begin
      offset[2] = (offset[2] + 1) % 512;
    end
    for (int row = 0; row < 512; row++) begin
      if (!relay_row.exists(row)) begin
        for (int j = 0; j < 3; j++) begin
          plan.add(first, row, (row * multiplier + offset[j]) % 512);
        end
      end
    end
    plan.index();
    return plan;
  endfunction

  // Two relay rows in block j of a case, in rows and columns that hold no
  // error of the case, with j+1 a zero block and the newest boundary.
  // Row A has errors a0 to a3 and row B has a1 and b1 to b3. Component a0
  // of j+1 sees only (A, a0) and corrects it in the first sweep of j+1 after
  // its carry-in, so A decodes in the sweep of j after that. Component a1
  // of j+1 sees (A, a1), (B, a1) and two errors of block j+1, so it decodes
  // only in the next sweep of j+1, and only then can B decode, in a later
  // sweep of j. Components a2, a3 and b1 to b3 of j+1 see three more errors
  // each in block j+1 and wait for the rows.
  function automatic void add_chain(Plan plan, int block);
    int rows_of [int];
    int columns_of [int];
    int row [2];
    int columns [7];
    bit taken [int];
    foreach (plan.errors[i]) begin
      int key;
      key = int'(plan.errors[i][33:18]) << 9;
      rows_of[key | int'(plan.errors[i][17:9])] = 1;
      columns_of[key | int'(plan.errors[i][8:0])] = 1;
    end
    for (int i = 0; i < 2; i++) begin
      do begin
        row[i] = plan_random.below(512);
      end while (taken.exists(row[i]) || rows_of.exists((block << 9) | row[i])
                 || columns_of.exists(((block - 1) << 9) | row[i]));
      taken[row[i]] = 1'b1;
    end
    taken.delete();
    for (int i = 0; i < 7; i++) begin
      do begin
        columns[i] = plan_random.below(512);
      end while (taken.exists(columns[i]) || columns_of.exists((block << 9) | columns[i])
                 || rows_of.exists(((block + 1) << 9) | columns[i]));
      taken[columns[i]] = 1'b1;
    end

    // Rows A and B of block j, then what their columns of j+1 see besides
    for (int i = 0; i < 4; i++) begin
      plan.add(block, row[0], columns[i]);
    end
    plan.add(block, row[1], columns[1]);
    for (int i = 4; i < 7; i++) begin
      plan.add(block, row[1], columns[i]);
    end
    for (int i = 1; i < 7; i++) begin
      int first_column;
      first_column = plan_random.below(512);
      for (int j = 0; j < ((i == 1) ? 2 : 3); j++) begin
        plan.add(block + 1, columns[i], (first_column + 100 * j) % 512);
      end
    end
    plan.clean = 1'b0;
    plan.index();
    $display("NOTE chain in block %h: row A %0d with columns %0d, %0d, %0d and %0d, row B %0d with columns %0d, %0d, %0d and %0d",
             16'(block), row[0], columns[0], columns[1], columns[2], columns[3], row[1], columns[1], columns[4],
             columns[5], columns[6]);
  endfunction

  // Reference model case: first boundary, count, then one error a word
  logic [39:0] case_words [CASE_WORDS];

  function automatic Plan case_plan(string name);
    Plan plan;
    string path;
    int i;
    path = {"tests/cases/", name, ".err"};
    for (int j = 0; j < CASE_WORDS; j++) begin
      case_words[j] = '1;
    end
    $readmemh(path, case_words);
    if (case_words[0] === '1 || case_words[1] === '1 || $isunknown(case_words[0]) || $isunknown(case_words[1])) begin
      miss($sformatf("case %s could not be read", path));
      return null;
    end
    plan = new(name, int'(case_words[0][15:0]), int'(case_words[1][15:0]), 1'b1);
    plan.clean = 1'b0;
    i = 2;
    while (i < CASE_WORDS && case_words[i] !== '1) begin
      if ($isunknown(case_words[i]) || case_words[i][39:34] != 6'd0) begin
        miss($sformatf("case %s word %0d is %h", path, i, case_words[i]));
        return null;
      end
      plan.add(int'(case_words[i][33:18]), int'(case_words[i][17:9]), int'(case_words[i][8:0]));
      i++;
    end
    if (i == CASE_WORDS) begin
      miss($sformatf("case %s has no terminator", path));
      return null;
    end
    plan.index();
    $display("NOTE case %s: boundaries %0d to %0d, %0d errors", path, plan.first, plan.first + plan.count - 1,
             plan.errors.size());
    return plan;
  endfunction

  function automatic int transfers_in(ref int cycles[$], input int from, input int to);
    int count;
    count = 0;
    foreach (cycles[i]) begin
      if (cycles[i] >= from && cycles[i] < to) begin
        count++;
      end
    end
    return count;
  endfunction

  // Figures of the workload
  // Steady state runs from the seventh admission, the first that needs a
  // retired slot, to the last boundary that sees an error. The case ends in
  // zero blocks, whose boundaries have nothing to decode and would shorten
  // the mean.
  localparam int BUSY_CYCLES = 1500;

  task automatic report_throughput(Plan plan, bit figures = 1'b1);
    real mean;
    int from;
    int last;
    int worst;
    int least;
    int best;
    int best_records;
    from = SLOTS;
    last = int'(plan.errors[plan.errors.size() - 1][33:18]) + 1 - plan.first;
    if (last > admit_cycles.size() - 1) begin
      last = admit_cycles.size() - 1;
    end
    if (last - from < 2) begin
      miss($sformatf("only %0d loaded boundaries accepted, too few for a steady state", last + 1));
      return;
    end

    // Epoch timeline at the ports
    for (int i = 0; i < admit_cycles.size(); i++) begin
      $display("NOTE boundary %h admitted at cycle %0d (%0d after the one before), ingest ended at %0d, end record at %0d, %0d records retired until the next admission",
               16'(plan.first + i), admit_cycles[i], (i == 0) ? 0 : admit_cycles[i] - admit_cycles[i - 1],
               ingest_end_cycles[i], (i < end_cycles.size()) ? end_cycles[i] : -1,
               transfers_in(retire_record_cycles, admit_cycles[i],
                            (i + 1 < admit_cycles.size()) ? admit_cycles[i + 1] : cycle));
    end

    mean = real'(admit_cycles[last] - admit_cycles[from]) / real'(last - from);
    worst = 0;
    least = admit_cycles[last];
    for (int i = from; i < last; i++) begin
      int period;
      period = admit_cycles[i + 1] - admit_cycles[i];
      worst = (period > worst) ? period : worst;
      least = (period < least) ? period : least;
    end
    $display("NOTE steady block period %.1f cycles on average, %0d to %0d, over boundaries %h to %h; aim 2,432, limit 2,560",
             mean, least, worst, 16'(plan.first + from), 16'(plan.first + last));
    if (!figures) begin
      return;
    end
    $display("FIGURE block_cycles %0d", int'($ceil(mean)));
    $display("FIGURE block_cycles_worst %0d", worst);
    $display("FIGURE block_cycles_least %0d", least);
    $display("FIGURE cut_sweeps %0d", cut_reported);
    $display("NOTE longest wait of an offered beat for ing_ready: %0d cycles", beat_wait_longest);
    $display("FIGURE ingest_stall_worst %0d", beat_wait_longest);

    // Busy window for power: the carry-in into a new boundary starts soon
    // after its ingest, and with the first sweeps after it the units issue
    // and the update queues fill most. The window covers BUSY_CYCLES from
    // the end of a steady ingest, the one with the most retire records.
    best = from;
    best_records = -1;
    for (int i = from; i < last; i++) begin
      int records;
      records = transfers_in(retire_record_cycles, ingest_end_cycles[i], ingest_end_cycles[i] + BUSY_CYCLES);
      if (records > best_records) begin
        best = i;
        best_records = records;
      end
    end
    busy_from_ns = $floor(ingest_end_times[best]);
    busy_to_ns = busy_from_ns + real'(BUSY_CYCLES) * period_ns;
    $display("FIGURE busy_start_ns %0d", int'(busy_from_ns));
    $display("FIGURE busy_end_ns %0d", int'(busy_to_ns));
    $display("FIGURE busy_retire_pct %0d", 100 * best_records / BUSY_CYCLES);
    $display("FIGURE busy_ingest_pct %0d",
             100 * transfers_in(ingest_beat_cycles, ingest_end_cycles[best], ingest_end_cycles[best] + BUSY_CYCLES) /
             BUSY_CYCLES);
    $display("FIGURE busy_resident %0d", SLOTS);
  endtask

  // Runs
  // Each run reseeds the generators from its own name and clears the
  // scoreboard's counts, so that it drives and judges the same whether it
  // runs alone or in a list.
  task automatic start_run(int cycles_allowed);
    longint start;
    max_cycles = cycle + cycles_allowed;
    start = longint'(seed);
    for (int i = 0; i < run_name.len(); i++) begin
      start = start * 31 + longint'(run_name.getc(i));
    end
    ingest_random = new(start * 3 + 1);
    retire_random = new(start * 5 + 2);
    scan_random = new(start * 7 + 3);
    plan_random = new(start * 11 + 4);

    test_mode = 1'b0;
    scan_en = 1'b0;
    test_clock_running = (run_name == "reset" || run_name == "spill_reset");
    test_clock_level = (run_name == "test_clock");
    retire_policy = 0;
    spill_stall = 1'b0;
    retire_ready_percent = 100;
    gap_percent = 0;
    gap_longest = 1;
    rst_n = 1'b0;
    test_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_last = 1'b0;
    ing_data = 64'd0;
    wait_cycles(12);
    rst_n = 1'b1;
    test_rst_n = 1'b1;
    wait_cycles(4);

    streams.delete();
    current_plan = null;
    expect_no_rejects = 1'b1;
    previous_end_dirty = 1'b0;
    malformed_sent = 0;
    malformed_pending = 0;
    malformed_reported = 0;
    malformed_saturated = 0;
    cut_reported = 0;
    rejected_reported = 0;
    boundaries_accepted = 0;
    boundaries_retired = 0;
    flips_retired = 0;
    ingest_beats = 0;
    resets_seen = 0;
    bist_runs = 0;
    bist_cycles = 0;
    admit_cycles.delete();
    admit_times.delete();
    ingest_end_cycles.delete();
    ingest_end_times.delete();
    end_cycles.delete();
    retire_record_cycles.delete();
    ingest_beat_cycles.delete();
    flip_order.delete();
    end_order.delete();
  endtask

  // Every stream of the run ended and every block checked
  task automatic end_run();
    foreach (streams[i]) begin
      if (!streams[i].abandoned && !streams[i].finished) begin
        miss($sformatf("stream from boundary %h never retired its last boundary", 16'(streams[i].first)));
      end
    end
    $display("RESULT run=%s misses=%0d cycles=%0d boundaries=%0d flips=%0d", run_name, misses, cycle,
             boundaries_retired, flips_retired);
  endtask

  task automatic run_workload();
    Plan plan;
    start_run(200000);
    plan = case_plan(case_name);
    if (plan == null) begin
      return;
    end
    expect_no_rejects = 1'b0;
    current_plan = plan;
    send_config(8'h00, 16'd0);
    send_stream(plan, plan.first, plan.first + plan.count - 1, 1'b1);
    send_flush();
    wait_retired(40000);
    report_throughput(plan);
    $display("FIGURE rejected_decodes %0d", rejected_reported);
    $display("FIGURE repeated_positions %0d", (streams.size() == 0) ? 0 : streams[0].repeated_in(-1));
  endtask

  // EPOCH_CAP is written and rst_n then restores 2,560. The stream's longest
  // epoch, whose carry-in comes from a loaded boundary (three entries in
  // every record, 1,536 to post), is shorter than that, so the first pass
  // cuts nothing. The second pass runs the same stream with EPOCH_CAP at
  // 1,700, above the epochs of the zero blocks (1,588 cycles) and below the
  // end of a loaded carry-in (about 1,806). When the window still has a
  // free slot the next header is then admitted as soon as the carry-in
  // target becomes ACTIVE, before its owed sweep can start, so the epochs
  // of the carry-ins into 0311 and 0313 lose at least that sweep each. Later
  // long epochs wait for a retire, and their count depends on how far the
  // target's sweep has got by then.
  localparam int THREE_FLIPS_CAP = 1700;
  localparam int THREE_FLIPS_CUTS = 2;

  task automatic run_three_flips();
    Plan plan;
    Plan capped_plan;
    int reset_cuts;
    start_run(90000);
    send_config(8'h00, 16'(THREE_FLIPS_CAP));
    wait_cycles(4);
    reset_both(8, 1'b1, 1'b0);
    wait_cycles(4);
    plan = three_flip_plan("three_flips", 16'h0300, 9);
    current_plan = plan;
    send_stream(plan, plan.first, plan.first + plan.count - 1, 1'b1);
    send_flush();
    wait_retired(30000);
    reset_cuts = cut_reported;
    if (reset_cuts != 0) begin
      miss($sformatf("%0d cut sweeps with EPOCH_CAP at its reset value, expected none", reset_cuts));
    end

    capped_plan = three_flip_plan("three_flips_capped", 16'h0310, 9);
    current_plan = capped_plan;
    send_config(8'h00, 16'(THREE_FLIPS_CAP));
    send_stream(capped_plan, capped_plan.first, capped_plan.first + capped_plan.count - 1, 1'b1);
    send_flush();
    wait_retired(30000);
    $display("FIGURE cut_sweeps %0d", cut_reported - reset_cuts);
    if (cut_reported - reset_cuts < THREE_FLIPS_CUTS) begin
      miss($sformatf("%0d cut sweeps with EPOCH_CAP at %0d, expected at least %0d", cut_reported - reset_cuts,
                     THREE_FLIPS_CAP, THREE_FLIPS_CUTS));
    end
  endtask

  // The workload case with EPOCH_CAP at its reset value. At the threshold
  // rate the cap must cut no sweep.
  task automatic run_capped_workload();
    Plan plan;
    start_run(200000);
    plan = case_plan(case_name);
    if (plan == null) begin
      return;
    end
    expect_no_rejects = 1'b0;
    send_case(plan, 1'b0);
    wait_retired(40000);
    report_throughput(plan, 1'b0);
    $display("FIGURE capped_cut_sweeps %0d", cut_reported);
    if (cut_reported != 0) begin
      miss($sformatf("%0d cut sweeps in the workload case with EPOCH_CAP at its reset value", cut_reported));
    end
  endtask

  task automatic run_diagonal();
    Plan plan;
    start_run(60000);
    plan = diagonal_plan("diagonal", 16'h0400, 9);
    current_plan = plan;
    send_config(8'h00, 16'd0);
    send_stream(plan, plan.first, plan.first + plan.count - 1, 1'b1);
    send_flush();
    wait_retired(30000);
  endtask

  // Boundaries whose ingest ends at varied points of the previous one's
  // decoding; a short epoch cap first makes headers arrive before the sweeps
  // are done, then the cap is turned off in mid-stream
  task automatic run_inflight();
    Plan plan;
    int cut_before;
    start_run(80000);
    plan = random_plan("inflight", 16'h0500, 12, 1'b1, 600);
    current_plan = plan;
    send_config(8'h00, 16'd500);
    for (int k = plan.first; k < plan.first + plan.count; k++) begin
      int last_gap;
      last_gap = ingest_random.below(2);
      last_gap = last_gap * ingest_random.below(600);
      if (k == plan.first + 8) begin
        cut_before = cut_reported;
        if (cut_before == 0) begin
          miss("no cut sweep counted with the epoch cap at 500 cycles");
        end
        send_config(8'h00, 16'd0);
      end
      send_syndromes(plan, k, k == plan.first, 256, -1, last_gap);
    end
    send_flush();
    wait_retired(30000);
    $display("FIGURE cut_sweeps %0d", cut_reported);
  endtask

  // Words of a stream's first boundary that hold errors of the block before
  function automatic int words_holding(Plan plan, int block);
    bit seen [int];
    if (plan.block_size.exists(block)) begin
      for (int i = plan.block_start[block]; i < plan.block_start[block] + plan.block_size[block]; i++) begin
        seen[int'(plan.errors[i][8:0])] = 1'b1;
      end
    end
    return seen.num();
  endfunction

  // Such a word is rejected at least in its two final sweeps
  task automatic check_final_block_kept(Stream stream, Plan plan);
    int words;
    words = words_holding(plan, (stream.first - 1) & 16'hFFFF);
    $display("NOTE stream from %h: %0d rejected decodes, %0d words hold errors of the final block before it",
             16'(stream.first), stream.rejected, words);
    if (words == 0 || stream.rejected < 2 * words) begin
      miss($sformatf("%0d rejected decodes in the stream from %h, expected at least %0d", stream.rejected,
                     16'(stream.first), 2 * words));
    end
  endtask

  // The two streams that follow a flush with the next number carry
  // complementary numbers, so every bit of that comparison is seen both ways
  task automatic run_stream();
    Plan first_plan;
    Plan second_plan;
    Plan third_plan;
    Plan fourth_plan;
    Plan fifth_plan;
    Plan sixth_plan;
    start_run(140000);

    // Zero-block start, flush in mid-stream with errors left in the newest block
    first_plan = random_plan("stream_a", 16'hA5A0, 8, 1'b1, 300);
    current_plan = first_plan;
    send_stream(first_plan, 16'hA5A0, 16'hA5A4, 1'b1);
    send_flush();

    // The next boundary number as a new stream without the zero-block flag,
    // with the raw errors of the block that the flush made final still in its
    // syndromes; that block must not be flipped again
    wait_retired(20000);
    second_plan = random_plan("stream_b", 16'hA5A5, 3, 1'b0, 300, 0, first_plan);
    current_plan = second_plan;
    send_stream(second_plan, 16'hA5A5, 16'hA5A7, 1'b0);

    // Numbering break into a stream without the zero-block flag, so its first
    // boundary corrects the block before it
    third_plan = random_plan("stream_c", 16'h5A58, 4, 1'b0, 150, 150);
    current_plan = third_plan;
    send_stream(third_plan, 16'h5A58, 16'h5A59, 1'b0);
    send_flush();

    // The next number after a flush once more
    wait_retired(20000);
    fourth_plan = random_plan("stream_d", 16'h5A5A, 2, 1'b0, 150, 0, third_plan);
    current_plan = fourth_plan;
    send_stream(fourth_plan, 16'h5A5A, 16'h5A5B, 1'b0);
    send_flush();
    wait_retired(20000);

    // One stream across the wrap from 0xFFFF to 0x0000. Boundary 0x0000 has
    // the zero-block flag, which must be ignored, because the rows of block
    // 0xFFFF wait for its crossing updates.
    fifth_plan = new("stream_e", 16'hFFFE, 3, 1'b1);
    add_relays(fifth_plan, 16'hFFFF, 16);
    current_plan = fifth_plan;
    send_syndromes(fifth_plan, 16'hFFFE, 1'b1);
    send_syndromes(fifth_plan, 16'hFFFF, 1'b0);
    send_syndromes(fifth_plan, 16'h0000, 1'b1);
    send_flush();
    wait_retired(20000);

    // A syndrome packet that breaks the numbering flushes at its header, even
    // though its payload is short. The number that would have come next then
    // starts a new stream, and its syndromes still hold the raw errors of the
    // block that the flush made final.
    sixth_plan = random_plan("stream_f", 16'h0100, 5, 1'b1, 150);
    current_plan = sixth_plan;
    send_stream(sixth_plan, 16'h0100, 16'h0102, 1'b1);
    send_syndromes(sixth_plan, 16'h0200, 1'b0, 100);
    send_stream(sixth_plan, 16'h0103, 16'h0104, 1'b0);
    send_flush();
    wait_retired(20000);

    if (streams.size() != 7) begin
      miss($sformatf("%0d streams seen, expected 7", streams.size()));
    end else begin
      check_final_block_kept(streams[1], second_plan);
      check_final_block_kept(streams[3], fourth_plan);
      check_final_block_kept(streams[6], sixth_plan);
    end
  endtask

  // The first boundary of a stream with the zero-block flag sees three errors
  // of the block before in every component. It may not flip them, so each of
  // its decodes is rejected in every sweep. The cap is off, so it is swept
  // twice in each of the four epochs, and its end record must show the count
  // saturated.
  // A boundary unchanged since its last sweep is not read again, so the
  // relay row of the plan changes the first and the third boundary just
  // before the fourth is admitted. The phase that starts at that admission
  // then reads both, and the halves of the third (the carry-in source) go
  // first, so the second unit of each class decodes the first boundary. The
  // flush right after the fourth packet makes the first boundary final
  // before that phase ends, so this is one of its final sweeps.
  task automatic run_zero_block();
    Plan plan;
    Plan later_plan;
    start_run(160000);
    plan = blocked_start_plan("zero_block", 16'h0E00, 4, 100);
    current_plan = plan;
    send_config(8'h00, 16'd0);
    send_stream(plan, plan.first, plan.first + plan.count - 1, 1'b1);
    send_flush();
    wait_retired(30000);
    if (streams.size() == 0 || streams[0].first_rejected != 4095) begin
      miss($sformatf("first end record counts %0d rejected decodes, expected the saturated 4,095",
                     (streams.size() == 0) ? -1 : streams[0].first_rejected));
    end

    // An idle window for longer than the epoch timer counts, then a short
    // stream as usual
    wait_cycles(66000);
    later_plan = random_plan("zero_block_later", 16'h0F00, 2, 1'b1, 100);
    current_plan = later_plan;
    send_stream(later_plan, 16'h0F00, 16'h0F01, 1'b1);
    send_flush();
    wait_retired(20000);
  endtask

  task automatic run_malformed();
    Plan plan;
    Plan later_plan;
    start_run(80000);
    plan = random_plan("malformed_a", 16'h0800, 6, 1'b1, 80);
    current_plan = plan;
    send_syndromes(plan, 16'h0800, 1'b1);

    // Unknown types, one beat and three beats long
    send_beat(header_word(4'd0, 1'b0, 8'd0, 16'd0, 32'd0), 1'b1, 1'b1);
    send_beat(header_word(4'd9, 1'b0, 8'd0, 16'd0, 32'd0), 1'b1, 1'b0);
    send_beat(ingest_random.word(), 1'b0, 1'b0);
    send_beat(ingest_random.word(), 1'b0, 1'b1);

    // Short, then complete
    send_syndromes(plan, 16'h0801, 1'b0, 100);
    send_syndromes(plan, 16'h0801);

    // Long, then complete
    send_syndromes(plan, 16'h0802, 1'b0, 257);
    send_syndromes(plan, 16'h0802);

    // A header inside a packet starts the next one
    send_syndromes(plan, 16'h0803, 1'b0, 256, 50);
    send_syndromes(plan, 16'h0803);

    // Stray payload beats outside a packet are dropped without a count
    send_beat(ingest_random.word(), 1'b0, 1'b0);
    send_beat(ingest_random.word(), 1'b0, 1'b1);

    // Configuration: every one-hot address is unknown, one write is too long,
    // then a good write in mid-stream
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      send_config(8'd1 << bit_index, 16'd0);
    end
    send_config(8'h00, 16'd0, 2);
    send_config(8'h00, 16'd0);

    // A flush with a payload is dropped, so the stream goes on
    send_beat(header_word(TYPE_FLUSH, 1'b0, 8'd0, 16'd0, 32'd0), 1'b1, 1'b0);
    send_beat(ingest_random.word(), 1'b0, 1'b1);
    send_syndromes(plan, 16'h0804);

    // More malformed packets than the count field holds
    for (int i = 0; i < 300; i++) begin
      send_beat(header_word(4'd5 + 4'(i % 11), 1'b0, 8'd0, 16'd0, 32'd0), 1'b1, 1'b1);
    end
    send_syndromes(plan, 16'h0805);
    send_flush();
    wait_retired(20000);
    if (malformed_pending != 0) begin
      miss($sformatf("%0d malformed packets never counted in an end record", malformed_pending));
    end
    if (malformed_saturated != 1) begin
      miss($sformatf("%0d end records with a saturated malformed count, expected 1", malformed_saturated));
    end

    // Malformed packets that no end record reports before a reset in
    // mid-packet; the rest of that packet is offered after the reset
    later_plan = random_plan("malformed_b", 16'h0900, 5, 1'b1, 80);
    current_plan = later_plan;
    send_syndromes(later_plan, 16'h0900, 1'b1);
    send_beat(header_word(4'd15, 1'b0, 8'd0, 16'd0, 32'd0), 1'b1, 1'b1);
    send_config(8'h7F, 16'd0);
    fork
      send_syndromes(later_plan, 16'h0901);
      begin
        wait_cycles(120);
        reset_both(8, 1'b1, 1'b0);
      end
    join
    send_syndromes(later_plan, 16'h0902);
    send_syndromes(later_plan, 16'h0903);
    send_flush();
    wait_retired(20000);
    $display("FIGURE malformed_counted %0d", malformed_reported);
    if (malformed_pending != 0) begin
      miss($sformatf("%0d malformed packets never counted in an end record", malformed_pending));
    end
  endtask

  // Retire held off for long stretches while ingest keeps offering packets
  task automatic run_backpressure();
    Plan plan;
    int accepted_at_hold;
    start_run(80000);
    plan = random_plan("backpressure", 16'h0A00, 11, 1'b1, 150);
    current_plan = plan;
    send_config(8'h00, 16'd0);
    fork
      begin
        send_stream(plan, plan.first, plan.first + plan.count - 1, 1'b1);
        send_flush();
      end
      begin
        wait (boundaries_accepted >= SLOTS + 1);
        wait_cycles(200);
        retire_policy = 2;
        accepted_at_hold = boundaries_accepted;
        wait_cycles(6000);
        if (boundaries_accepted > accepted_at_hold + 1) begin
          miss($sformatf("%0d boundaries accepted while retire was held off", boundaries_accepted - accepted_at_hold));
        end
        retire_policy = 1;
        retire_ready_percent = 30;
      end
    join
    wait_retired(30000);
  endtask

  // Each reset alone in mid-traffic at its minimum length, then both together
  task automatic run_reset();
    Plan plan;
    int test_reset_cycles;
    start_run(100000);
    test_reset_cycles = int'($ceil(8.0 * test_period_ns / period_ns));
    if (test_reset_cycles < 8) begin
      test_reset_cycles = 8;
    end
    plan = random_plan("reset", 16'h0B00, 22, 1'b1, 100);
    current_plan = plan;
    retire_policy = 1;
    retire_ready_percent = 80;

    // rst_n alone while the first stream retires; a header waits across it
    send_stream(plan, 16'h0B00, 16'h0B06, 1'b1);
    send_beat(header_word(4'd12, 1'b0, 8'd0, 16'd0, 32'd0), 1'b1, 1'b1);
    fork
      send_syndromes(plan, 16'h0B07);
      begin
        wait (boundaries_retired >= 1);
        for (int i = 0; i < 400 && ret_valid !== 1'b1; i++) begin
          @(negedge clk);
        end
        reset_both(8, 1'b1, 1'b0);
      end
    join
    send_syndromes(plan, 16'h0B08);
    send_syndromes(plan, 16'h0B09);
    send_flush();
    wait_retired(20000);

    // A header offered during rst_n is taken in the first cycle after it
    fork
      reset_both(8, 1'b1, 1'b0);
      begin
        wait_cycles(3);
        send_syndromes(plan, 16'h0B0A);
      end
    join
    if (header_cycle != release_cycle) begin
      miss($sformatf("header taken in cycle %0d, first cycle after reset is %0d", header_cycle, release_cycle));
    end

    // test_rst_n alone in mid-packet, with test_clk running
    fork
      send_stream(plan, 16'h0B0B, 16'h0B0D, 1'b0);
      begin
        wait_cycles(300 + ingest_random.below(300));
        reset_both(test_reset_cycles, 1'b0, 1'b1);
      end
    join
    send_flush();
    wait_retired(20000);

    // Random legal traffic, then both resets together
    gap_percent = 20;
    gap_longest = 6;
    retire_ready_percent = 60;
    fork
      send_stream(plan, 16'h0B0E, 16'h0B13, 1'b0);
      begin
        wait (boundaries_accepted >= 16);
        wait_cycles(ingest_random.below(2000));
        reset_both(test_reset_cycles, 1'b1, 1'b1);
      end
    join
    gap_percent = 0;
    send_syndromes(plan, 16'h0B14);
    send_syndromes(plan, 16'h0B15);
    send_flush();
    wait_retired(20000);
    if (resets_seen != 3) begin
      miss($sformatf("%0d functional resets seen, expected 3", resets_seen));
    end
  endtask

  task automatic run_bist();
    Plan plan;
    Plan later_plan;
    start_run(60000);
    plan = random_plan("bist_a", 16'h0C00, 3, 1'b1, 80);
    current_plan = plan;
    send_stream(plan, 16'h0C00, 16'h0C02, 1'b1);
    send_bist();

    // The next stream is offered at once and waits for the run to end
    later_plan = random_plan("bist_b", 16'h0C10, 3, 1'b1, 80);
    current_plan = later_plan;
    send_stream(later_plan, 16'h0C10, 16'h0C12, 1'b1);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    send_flush();
    wait_retired(20000);

    // A second run on an empty window: 2,560 operations and the read
    // pipeline take 2,566 cycles from start to done, and the start is allowed
    // up to 8 cycles behind the packet
    send_bist();
    wait (bist_state == 2);
    if (bist_runs != 2) begin
      miss($sformatf("%0d BIST runs seen, expected 2", bist_runs));
    end
    if (bist_cycles < 2566 || bist_cycles > 2574) begin
      miss($sformatf("BIST on an empty window took %0d cycles from its packet, expected 2,566 to 2,574", bist_cycles));
    end
  endtask

  // test_clk parked high since time 0 in func mode, then shift mode
  task automatic run_test_clock();
    Plan plan;
    int highs;
    int period_misses;
    start_run(30000);
    plan = random_plan("test_clock", 16'h0D00, 3, 1'b1, 80);
    current_plan = plan;
    send_stream(plan, 16'h0D00, 16'h0D02, 1'b1);
    send_flush();
    wait_retired(20000);

    // Shift mode: test_clk is low across every scan_en edge
    test_clock_level = 1'b0;
    #(test_period_ns);
    functional_checks = 1'b0;
    test_mode = 1'b1;
    #(test_period_ns);
    scan_en = 1'b1;
    test_rst_n = 1'b0;
    #(test_period_ns);
    test_clock_running = 1'b1;

    // In test reset the ring is cleared, so scan_phase stays low
    repeat (3) begin
      @(posedge test_clk);
    end
    for (int i = 0; i < 8; i++) begin
      @(posedge test_clk);
      #(test_period_ns / 4.0);
      if (scan_phase !== 1'b0) begin
        miss($sformatf("scan_phase is %b in test reset", scan_phase));
      end
    end

    // After release, group 0 pulses on the fourth test_clk rise and every
    // fourth one after it; scan_phase is high in the period before each
    @(negedge test_clk);
    test_rst_n = 1'b1;
    highs = 0;
    period_misses = 0;
    for (int rise = 1; rise <= 64; rise++) begin
      @(posedge test_clk);
      #(test_period_ns / 4.0);
      if (scan_phase === 1'b1) begin
        highs++;
      end
      if (scan_phase !== ((rise % 4) == 3)) begin
        period_misses++;
      end
    end
    if (highs != 16 || period_misses != 0) begin
      miss($sformatf("scan_phase high in %0d of 64 test_clk periods with %0d misplaced, expected 16 after rises 3, 7, ...",
                     highs, period_misses));
    end
    // Capture: test_clk low across the scan_en fall, then clk runs on
    @(negedge test_clk);
    test_clock_running = 1'b0;
    test_clock_level = 1'b0;
    #(test_period_ns);
    scan_en = 1'b0;
    wait_cycles(12);
    scan_en = 1'b1;
    wait_cycles(4);
  endtask

  // Spill runs
  // The bench cannot see the spill registers, so it times a trigger from the
  // port: once a flip of a block above the oldest boundary's has been taken
  // (a spill, since the walk sends only blocks k-1 and k), ret_ready is held
  // low, so the output stage stops and the units' next spills stay in their
  // registers. The trigger comes after settle cycles of that stall.
  task automatic stall_in_spill(int settle, int limit = 30000, bit required = 1'b1);
    int seen;
    int waited;
    seen = young_flips;
    waited = 0;
    while (young_flips == seen && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (young_flips == seen) begin
      if (required) begin
        miss($sformatf("no spilled flip within %0d cycles", limit));
      end
      return;
    end
    retire_policy = 2;
    spill_stall = 1'b1;
    wait_cycles(settle);
  endtask

  task automatic end_stall();
    retire_policy = 0;
    spill_stall = 1'b0;
  endtask

  task automatic send_case(Plan plan, bit cap_off = 1'b1);
    current_plan = plan;
    if (cap_off) begin
      send_config(8'h00, 16'd0);
    end
    send_stream(plan, plan.first, plan.first + plan.count - 1, 1'b1);
    send_flush();
  endtask

  // The wrong triples that the grid rows commit are undone by the next
  // boundary and spilled once the rows may merge six entries, so each of
  // their positions is sent twice
  task automatic run_s1_undo();
    Plan plan;
    int repeated;
    start_run(60000);
    plan = case_plan("s1_undo");
    if (plan == null) begin
      return;
    end
    expect_no_rejects = 1'b0;
    send_case(plan);
    wait_retired(30000);
    repeated = (streams.size() == 0) ? 0 : streams[0].repeated_in(plan.first + 2);
    $display("FIGURE undone_positions %0d", repeated);
    if (repeated < 12) begin
      miss($sformatf("%0d positions of block %h sent twice, expected the 12 of the four rows' wrong triples",
                     repeated, 16'(plan.first + 2)));
    end
  endtask

  task automatic run_threshold();
    Plan plan;
    start_run(120000);
    plan = case_plan("threshold");
    if (plan == null) begin
      return;
    end
    expect_no_rejects = 1'b0;
    send_case(plan);
    wait_retired(40000);
    $display("FIGURE threshold_rejected_decodes %0d", rejected_reported);
  endtask

  // Entries of 512 and above committed before the carry-in, and a wrong
  // triple held until it; the carry-in bound of every flip record is the
  // check that matters here
  task automatic run_carry_hold();
    Plan plan;
    int repeated;
    start_run(60000);
    plan = case_plan("carry_hold");
    if (plan == null) begin
      return;
    end
    expect_no_rejects = 1'b0;
    send_case(plan);
    wait_retired(30000);
    repeated = (streams.size() == 0) ? 0 : streams[0].repeated_in(plan.first + 2);
    $display("FIGURE carry_hold_undone_positions %0d", repeated);
    if (repeated < 3) begin
      miss($sformatf("%0d positions of block %h sent twice, expected the wrong triple and its undo", repeated,
                     16'(plan.first + 2)));
    end
  endtask

  // The full-records case twice, with EPOCH_CAP at its reset value: first
  // with ret_ready high, then with ret_ready low for long stretches whenever
  // a spill has just been sent. Both must correct every block and count the
  // same cut sweeps.
  task automatic run_retire_stall();
    Plan plan;
    int first_cuts[$];
    int first_retired;
    int stalls;
    start_run(200000);
    plan = case_plan("retire_stall");
    if (plan == null) begin
      return;
    end
    expect_no_rejects = 1'b0;
    cut_per_end.delete();
    send_case(plan, 1'b0);
    wait_retired(30000);
    first_cuts = cut_per_end;
    first_retired = boundaries_retired;

    reset_both(8, 1'b1, 1'b0);
    wait_cycles(4);
    cut_per_end.delete();
    stalls = 0;
    fork
      send_case(plan, 1'b0);
      begin
        while (stalls < 6 && boundaries_retired < first_retired + plan.count - 2) begin
          stall_in_spill(2500, 5000, 1'b0);
          if (spill_stall) begin
            stalls++;
          end
          end_stall();
          wait_cycles(200);
        end
      end
    join
    end_stall();
    wait_retired(30000);
    $display("FIGURE retire_stalls %0d", stalls);
    if (stalls < 6) begin
      miss($sformatf("%0d stalls in spills, expected 6", stalls));
    end
    if (cut_per_end != first_cuts) begin
      miss($sformatf("cut sweeps per end record %p with the stalls, %p without", cut_per_end, first_cuts));
    end
    if (boundaries_retired != 2 * first_retired) begin
      miss($sformatf("%0d boundaries retired with the stalls, %0d without", boundaries_retired - first_retired,
                     first_retired));
    end
  endtask

  // The end record of the first boundary must wait for spills of its own
  // slot. ret_ready is low from the start until long after the flush, so
  // the second boundary's two spills fill the output stage, and the relay
  // rows' eager spills in the first boundary's last sweep stay in the spill
  // registers. By then the walk has started, and it goes ahead of those
  // spills whenever its queue holds a record. With ret_ready high one cycle
  // in four, each record of three flips lasts twelve cycles, longer than a
  // record read takes, so the queue never runs dry and the spills find no
  // gap. The walk sends component 511 last, so a flip of a relay row after
  // the first flip of row 511 is a spill of the first boundary that waited
  // until its walk was done.
  task automatic run_end_wait();
    Plan plan;
    bit waiting [longint];
    int row_errors [int];
    bit waiting_column [int];
    int first_row_511;
    int spilled_after;
    start_run(60000);
    plan = dense_relay_plan("end_wait", 16'h1400);

    // Positions of the relay rows (four errors) that the first boundary
    // flips itself, those whose column of the second boundary waits
    for (int i = plan.block_start[plan.first]; i < plan.block_start[plan.first] + plan.block_size[plan.first]; i++) begin
      row_errors[int'(plan.errors[i][17:9])]++;
    end
    for (int i = plan.block_start[plan.first + 1]; i < plan.block_start[plan.first + 1] + plan.block_size[plan.first + 1]; i++) begin
      waiting_column[int'(plan.errors[i][17:9])] = 1'b1;
    end
    for (int i = plan.block_start[plan.first]; i < plan.block_start[plan.first] + plan.block_size[plan.first]; i++) begin
      if (row_errors[int'(plan.errors[i][17:9])] == 4 && waiting_column.exists(int'(plan.errors[i][8:0]))) begin
        waiting[longint'(plan.errors[i])] = 1'b1;
      end
    end
    retire_policy = 2;
    send_case(plan);
    wait_cycles(6000);
    retire_policy = 3;
    wait_retired(30000);

    first_row_511 = -1;
    spilled_after = 0;
    foreach (flip_order[i]) begin
      if (end_order.size() != 0 && i >= end_order[0]) begin
        break;
      end
      if (first_row_511 < 0 && int'(flip_order[i][33:18]) == plan.first && flip_order[i][17:9] == 9'd511) begin
        first_row_511 = i;
      end else if (first_row_511 >= 0 && waiting.exists(longint'(flip_order[i]))) begin
        spilled_after++;
      end
    end
    $display("FIGURE end_wait_spills %0d", spilled_after);
    if (spilled_after == 0) begin
      miss($sformatf("no spilled flip of boundary %h came between its walk and its end record (row 511 at flip %0d)",
                     16'(plan.first), first_row_511));
    end
  endtask

  // The reference model's case flush_tail (workload rate, errors up to the
  // last block but one), with a chain of relay rows (add_chain) added in its
  // last block with errors, flushed once the carry-in into the newest
  // boundary has ended and its epoch's sweeps are done. That boundary still
  // owes the sweep that would open the next epoch, and the flush must give
  // it before the boundary before it takes its final sweeps. Without it the
  // model leaves block 0109 with errors, and row B of the chain never
  // decodes.
  task automatic run_threshold_flush();
    Plan plan;
    int newest;
    start_run(200000 + 4000 * flush_padding);
    plan = case_plan("flush_tail");
    if (plan == null) begin
      return;
    end
    newest = int'(plan.errors[plan.errors.size() - 1][33:18]) + 1;
    add_chain(plan, newest - 1);
    plan.count += flush_padding;
    expect_no_rejects = 1'b0;
    current_plan = plan;
    send_config(8'h00, 16'd0);
    send_stream(plan, plan.first, newest + flush_padding, 1'b1);
    wait_cycles(3000);
    send_flush();
    wait_retired(40000);
  endtask

  // The case flush_chain is flush_tail with the relay chain that add_chain
  // drew at seed 3 in threshold_flush, fixed in the case file. When the flush
  // starts, wrong decodes of boundary 0109 still keep row A of block 010a
  // from decoding, and the chain needs sweeps of 010a and 010b in turn after
  // 0109 has undone them.
  task automatic run_flush_chain();
    Plan plan;
    int newest;
    start_run(200000 + 4000 * flush_padding);
    plan = case_plan("flush_chain");
    if (plan == null) begin
      return;
    end
    newest = plan.first + plan.count - 1;
    plan.count += flush_padding;
    expect_no_rejects = 1'b0;
    current_plan = plan;
    send_config(8'h00, 16'd0);
    send_stream(plan, plan.first, newest + flush_padding, 1'b1);
    wait_cycles(3000);
    send_flush();
    wait_retired(40000);
  endtask

  // flush_chain ended by a numbering break instead of a flush packet: a short
  // stream 0100 boundaries on, whose header waits for the flush that the
  // break starts
  task automatic run_break_chain();
    Plan plan;
    Plan later_plan;
    int newest;
    start_run(250000);
    plan = case_plan("flush_chain");
    if (plan == null) begin
      return;
    end
    newest = plan.first + plan.count - 1;
    expect_no_rejects = 1'b0;
    current_plan = plan;
    send_config(8'h00, 16'd0);
    send_stream(plan, plan.first, newest, 1'b1);
    wait_cycles(3000);
    later_plan = random_plan("break_chain_later", newest + 16'h0100, 3, 1'b0, 300, 200);
    current_plan = later_plan;
    send_stream(later_plan, later_plan.first, later_plan.first + later_plan.count - 1);
    send_flush();
    wait_retired(60000);
    if (streams.size() != 2) begin
      miss($sformatf("%0d streams seen, expected 2", streams.size()));
    end
  endtask

  // Three boundaries flushed right after the third one's payload, so the
  // flush starts while the carry-in into the third waits or runs and its
  // source (the second) cannot be swept. Rows 10, 20 and 30 of the first
  // block hold four errors each and decode only in turn with components
  // 100 to 109 of the second boundary, which see four more errors in the
  // second block (column 400 to 403, or 450 to 452 behind block first+2).
  // The first boundary must not take both final sweeps before its
  // successor is swept again. Single errors in rows 200 on of the second
  // block only lengthen the carry-in: with 14 of them it ends in the first
  // cycles of a phase of the first boundary's parity, and the phase after
  // the carry-in has that parity again.
  task automatic run_short_chain(int singles);
    Plan plan;
    int first;
    int extra_rows [$];
    start_run(60000);
    first = 16'h0300;
    plan = new("short_chain", first, 3, 1'b1);

    // Rows 10, 20 and 30 of the first block, 30 last in the chain
    for (int i = 0; i < 4; i++) begin
      plan.add(first, 10, 100 + i);
    end
    plan.add(first, 20, 101);
    for (int i = 4; i < 7; i++) begin
      plan.add(first, 20, 100 + i);
    end
    plan.add(first, 30, 104);
    for (int i = 7; i < 10; i++) begin
      plan.add(first, 30, 100 + i);
    end

    // Components 101 to 106 of the second boundary
    extra_rows = '{101, 101, 102, 102, 102, 103, 103, 103, 104, 104, 105, 105, 105, 106, 106, 106};
    foreach (extra_rows[i]) begin
      plan.add(first + 1, extra_rows[i], 400 + (i % 4));
    end

    // Components 107 to 109, whose columns 450 to 452 hold one more error in the third block
    for (int column = 107; column <= 109; column++) begin
      for (int row = 450; row <= 452; row++) begin
        plan.add(first + 1, column, row);
      end
    end
    for (int row = 450; row <= 452; row++) begin
      plan.add(first + 2, row, 200 + row - 450);
    end
    for (int i = 0; i < singles; i++) begin
      plan.add(first + 1, 200 + i, 20 + 2 * i);
    end
    plan.clean = 1'b0;
    plan.index();

    expect_no_rejects = 1'b0;
    current_plan = plan;
    send_config(8'h00, 16'd0);
    send_stream(plan, first, first + 2, 1'b1);
    send_flush();
    wait_retired(40000);
  endtask

  // A stream whose trigger comes while spills wait: a flush, a BIST packet
  // or a numbering break, then a short stream after it
  task automatic spill_trigger_stream(string kind);
    Plan plan;
    Plan later_plan;
    int first;
    first = 16'h1200;
    plan = relay_plan({"spill_", kind}, first, 8, 1'b1, 100);
    current_plan = plan;
    send_stream(plan, first, first + 7, 1'b1);
    if (kind == "break") begin
      later_plan = random_plan({"spill_", kind, "_later"}, first + 16'h0100, 3, 1'b0, 300, 200);
    end else begin
      later_plan = random_plan({"spill_", kind, "_later"}, first + 8, 3, 1'b0, 300, 0, plan);
    end
    stall_in_spill(300);

    // The break's payload waits for the flush, so the stall ends beside it
    fork
      case (kind)
        "flush": send_flush();
        "bist": send_bist();
        default: begin
          current_plan = later_plan;
          send_syndromes(later_plan, later_plan.first, 1'b0);
        end
      endcase
      begin
        wait_cycles(300);
        end_stall();
      end
    join
    if (kind != "break") begin
      wait_retired(30000);
    end
    if (kind == "bist") begin
      for (int i = 0; i < 20000 && bist_state != 2; i++) begin
        @(negedge clk);
      end
    end
    current_plan = later_plan;
    if (kind == "break") begin
      send_stream(later_plan, later_plan.first + 1, later_plan.first + later_plan.count - 1);
    end else begin
      send_stream(later_plan, later_plan.first, later_plan.first + later_plan.count - 1);
    end
    send_flush();
    wait_retired(20000);
    if (streams.size() != 2) begin
      miss($sformatf("%0d streams seen, expected 2", streams.size()));
    end
  endtask

  task automatic run_spill_flush();
    start_run(80000);
    spill_trigger_stream("flush");
  endtask

  task automatic run_spill_bist();
    start_run(80000);
    spill_trigger_stream("bist");
    if (bist_runs != 1) begin
      miss($sformatf("%0d BIST runs seen, expected 1", bist_runs));
    end
  endtask

  task automatic run_spill_break();
    start_run(80000);
    spill_trigger_stream("break");
  endtask

  // test_rst_n while spills wait leaves the stream alone. rst_n while they
  // wait loses them, so the frame buffer holds tentative flips in every
  // block that is not final. The stream restarts at the boundary after the
  // last one retired, without the zero-block flag, with syndromes computed
  // from what the frame buffer holds, and every block from there on must
  // come out right. The blocks that the reset left are not judged.
  task automatic run_spill_reset();
    Plan plan;
    Plan restart;
    Stream left;
    int first;
    int restart_first;
    int left_errors;
    int test_reset_cycles;
    start_run(120000);
    test_reset_cycles = int'($ceil(8.0 * test_period_ns / period_ns));
    if (test_reset_cycles < 8) begin
      test_reset_cycles = 8;
    end
    first = 16'h1300;
    plan = relay_plan("spill_reset", first, 14, 1'b1, 100);
    current_plan = plan;
    send_stream(plan, first, first + 7, 1'b1);
    stall_in_spill(300);
    reset_both(test_reset_cycles, 1'b0, 1'b1);
    wait_cycles(100);
    end_stall();
    send_stream(plan, first + 8, first + 9);
    stall_in_spill(300);
    left = streams[streams.size() - 1];
    reset_both(8, 1'b1, 1'b0);
    end_stall();
    if (resets_seen != 1 || retired_before_reset < 0) begin
      miss($sformatf("%0d functional resets seen, last boundary retired before it %0d", resets_seen,
                     retired_before_reset));
      return;
    end

    // Frame content of the blocks that are not final, then the plan's own
    restart_first = (retired_before_reset + 1) & 16'hFFFF;
    restart = new("spill_reset_restart", restart_first, ((first + plan.count) - restart_first) & 16'hFFFF, 1'b0);
    restart.clean = 1'b0;
    left_errors = 0;
    foreach (left.open_difference[key]) begin
      if (((int'(key[33:18]) - retired_before_reset) & 16'hFFFF) < 16'h8000) begin
        restart.add(int'(key[33:18]), int'(key[17:9]), int'(key[8:0]));
        left_errors++;
      end
    end
    foreach (plan.errors[i]) begin
      if (((int'(plan.errors[i][33:18]) - left.newest - 1) & 16'hFFFF) < 16'h8000) begin
        restart.errors.push_back(plan.errors[i]);
      end
    end
    restart.index();
    $display("NOTE restart from boundary %h with %0d errors, %0d of them in blocks %h to %h", 16'(restart_first),
             restart.errors.size(), left_errors, 16'(retired_before_reset),
             16'(left.newest));
    current_plan = restart;
    send_stream(restart, restart_first, first + plan.count - 1, 1'b0);
    send_flush();
    wait_retired(30000);
    if (streams.size() != 2 || !streams[1].finished) begin
      miss("the restarted stream did not finish");
    end
  endtask

  // Run selection
  // +test= takes one run or a comma-separated list, which runs in order
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    test_period_ns = 1.25;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Zero blocks sent after the case and before its flush in threshold_flush
    // and flush_chain, the workaround for blocks without the flush sweeps
    if (!$value$plusargs("flush_padding=%d", flush_padding)) begin
      flush_padding = 0;
    end
    bist_expected = 12'd0;
    if ($value$plusargs("sram_stuck_bank=%d", stuck_bank)) begin
      bist_expected[stuck_bank] = 1'b1;
    end
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          run_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    run_name = run_names[0];
    scan_random = new(longint'(seed));

    // test_clk is parked high from time 0 in the test_clock run, runs at its
    // own period in the reset runs and is stopped low otherwise
    test_clock_level = (run_name == "test_clock");
    test_clock_running = (run_name == "reset" || run_name == "spill_reset");
    test_clk = test_clock_level;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    rst_n = 1'b0;
    test_rst_n = 1'b0;
    ret_ready = 1'b0;
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_last = 1'b0;
    ing_data = 64'd0;
    @(negedge clk);

    foreach (run_names[i]) begin
      run_name = run_names[i];
      case (run_name)
        "workload": run_workload();
        "three_flips": run_three_flips();
        "diagonal": run_diagonal();
        "inflight": run_inflight();
        "stream": run_stream();
        "zero_block": run_zero_block();
        "malformed": run_malformed();
        "backpressure": run_backpressure();
        "reset": run_reset();
        "bist": run_bist();
        "test_clock": run_test_clock();
        "s1_undo": run_s1_undo();
        "threshold": run_threshold();
        "retire_stall": run_retire_stall();
        "spill_flush": run_spill_flush();
        "spill_bist": run_spill_bist();
        "spill_break": run_spill_break();
        "spill_reset": run_spill_reset();
        "carry_hold": run_carry_hold();
        "capped_workload": run_capped_workload();
        "end_wait": run_end_wait();
        "threshold_flush": run_threshold_flush();
        "flush_chain": run_flush_chain();
        "break_chain": run_break_chain();
        "short_chain": run_short_chain(0);
        "short_chain_late": run_short_chain(14);
        default: miss($sformatf("unknown test %s", run_name));
      endcase
      end_run();
    end
    finish_run();
  end

endmodule
