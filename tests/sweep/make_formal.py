#!/usr/bin/env python3
# Formal copy of the sweep control: make_formal.py RTL OUT
# The formal front end takes no concurrent assertions, so they are dropped and
# the successor check is restated as an immediate one.
import re, sys
src = open(sys.argv[1]).read()
assert 'successor_swept' in src, 'successor check missing'
body = re.sub(r'assert property[^;]*;', '', src)
formal = r'''
`ifdef FORMAL
  // Reset in the first cycle only
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;
  always_comb begin
    assume (rst == ~formal_started);
  end

  // Ingest port as uaru_ingest drives it: a header waits until admitted,
  // keeps its number and is gone the cycle after, a flush waits until the
  // window is empty, the two never overlap, a new one comes only between
  // payloads or with an abort, and a payload ends or aborts once, on the slot
  // being filled. A retire ends only while one runs.
  logic       pending_before = 1'b0;
  logic       flush_before = 1'b0;
  logic       admit_before = 1'b0;
  logic       empty_before = 1'b1;
  logic [15:0] boundary_before = '0;
  logic        zero_before = 1'b0;
  always_ff @(posedge clk) begin
    pending_before <= header_pending;
    flush_before <= flush_request;
    admit_before <= admit;
    empty_before <= window_empty;
    boundary_before <= header_boundary;
    zero_before <= header_zero;
  end
  always_comb begin
    if (!rst) begin
      assume (!(header_pending && flush_request));
      if (admit_before) begin
        assume (!header_pending);
      end
      if (pending_before && !admit_before) begin
        assume (header_pending);
        assume (header_boundary == boundary_before);
        assume (header_zero == zero_before);
      end
      if (flush_before && !empty_before) begin
        assume (flush_request);
      end
      if ((header_pending && !pending_before) || (flush_request && !flush_before)) begin
        assume (state[ingest_slot] != INGEST || ingest_abort);
      end
      assume (!(ingest_done && ingest_abort));
      if (ingest_done || ingest_abort) begin
        assume (state[ingest_slot] == INGEST);
      end
      if (retire_done) begin
        assume (retire_busy && state[oldest_slot] == RETIRE);
      end
    end
  end

`ifdef FORMAL_NO_ABORT
  // Every payload completes
  always_comb begin
    if (!rst) begin
      assume (!ingest_abort);
    end
  end
`endif

`ifdef FORMAL_NARROW
  // Narrow environment: one stream with consecutive numbers, no flush, no
  // aborted payload, a cap of one cycle, no crossing updates and no spill
  // holds
  always_comb begin
    if (!rst) begin
      assume (!flush_request);
      assume (!ingest_abort);
      assume (header_boundary == newest_boundary + 16'd1);
      assume (epoch_cap == 16'd1);
      assume (bank_update_written == '0);
      assume (unit_held == '0);
    end
  end
`endif

  // An ACTIVE successor of the final boundary is swept between the two
  // final sweeps
  always_comb begin
    if (!rst) begin
      assert (!(final_complete && (final_slot != newest_slot) && is_active[next_slot(final_slot)]) || successor_swept);
    end
  end
`endif
'''
i = body.rstrip().rfind('endmodule')
body = body[:i] + formal + '\nendmodule\n'
open(sys.argv[2], 'w').write(body)
