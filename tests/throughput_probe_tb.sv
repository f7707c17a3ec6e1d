`timescale 1ns/1ps

module throughput_probe_tb;

  // The bench ends the run with $finish before any final block, so a failure
  // found at the end leaves through exit to give a non-zero status.
  import "DPI-C" function void exit(input int status);

  sge_tb tb ();

  // window of the bench's figure: block ends 2 to 15 of the workload
  localparam int BLOCKS = 16;
  localparam int FIRST = 2;
  localparam int LAST = BLOCKS - 1;
  localparam int WINDOW = LAST - FIRST;
  localparam int TARGET = 448;
  localparam int PERIOD_EDGES = 64;

  // clock periods as run
  int      core_edges = 0;
  int      mc_edges = 0;
  realtime core_start = 0.0;
  realtime mc_start = 0.0;
  real     core_ns = 0.0;
  real     mc_ns = 0.0;

  always @(posedge tb.core_clk) begin
    if (core_edges == 0)
      core_start = $realtime;
    if (core_edges == PERIOD_EDGES)
      core_ns = ($realtime - core_start) / PERIOD_EDGES;
    core_edges++;
  end

  always @(posedge tb.mc_clk) begin
    if (mc_edges == 0)
      mc_start = $realtime;
    if (mc_edges == PERIOD_EDGES)
      mc_ns = ($realtime - mc_start) / PERIOD_EDGES;
    mc_edges++;
  end

  // block events of each unit, in the unit's own order
  int output_blocks = 0;
  int ingested_blocks = 0;
  int sorted_blocks = 0;
  int issued_blocks = 0;
  int read_blocks = 0;
  int scattered_blocks = 0;
  int packed_blocks = 0;

  function automatic bit in_window(int events);
    return events > FIRST && events <= LAST;
  endfunction

  // core cycles of each unit inside its own window
  longint output_cycles = 0;
  longint front_cycles = 0;
  longint front_beats = 0;
  longint front_waits = 0;
  longint merger_cycles = 0;
  longint merger_outputs = 0;
  longint merger_changes = 0;
  longint merger_other = 0;
  longint merger_held = 0;
  longint merger_idle = 0;
  longint issue_cycles = 0;
  longint issue_pushes = 0;
  longint issue_blocked = 0;
  longint issue_list_waits = 0;
  longint issue_idle = 0;
  longint scatter_cycles = 0;
  longint scatter_fetches = 0;
  longint scatter_no_room = 0;
  longint scatter_no_block = 0;
  longint scatter_starved = 0;
  longint scatter_walks = 0;
  longint scatter_credit_stalls = 0;
  longint scatter_writes = 0;
  longint packer_cycles = 0;
  longint packer_busy = 0;
  longint packer_beats = 0;
  longint packer_stalls = 0;

  // mc_clk cycles of the read channel inside its window
  longint read_cycles = 0;
  longint read_beats = 0;
  longint read_refused = 0;
  longint read_latency = 0;
  longint read_starved = 0;
  longint read_capped = 0;
  longint read_fifo_empty = 0;
  longint read_fifo_full = 0;
  longint beats_total = 0;

  // per block, in claim order
  longint cycle = 0;
  int     claims = 0;
  int     slot_block [2];
  int     lines_of [BLOCKS];
  longint line_sum [BLOCKS];
  longint claim_at [BLOCKS];
  longint formed_at [BLOCKS];
  longint start_at [BLOCKS];
  longint sorted_at [BLOCKS];
  longint issue_at [BLOCKS];
  longint freed_at [BLOCKS];
  longint release_at [BLOCKS];
  logic [1:0] in_use_before = '0;
  bit     overflow = 0;

  function automatic void note(ref longint times[BLOCKS], input int slot);
    if (slot_block[slot] >= 0 && slot_block[slot] < BLOCKS)
      times[slot_block[slot]] = cycle;
  endfunction

  initial begin
    slot_block = '{-1, -1};
    foreach (lines_of[k]) begin
      lines_of[k] = 0;
      line_sum[k] = 0;
    end
  end

  // core side
  always @(posedge tb.core_clk) begin
    bit block_end;
    bit last_push;
    cycle++;

    // output
    block_end = tb.m_axis_tvalid && tb.m_axis_tready && tb.m_axis_tlast;
    if (in_window(output_blocks))
      output_cycles++;
    if (block_end)
      output_blocks++;

    // front end
    if (in_window(ingested_blocks)) begin
      front_cycles++;
      front_beats += tb.s_axis_tvalid && tb.s_axis_tready && !tb.s_axis_tuser;
      front_waits += tb.s_axis_tvalid && !tb.s_axis_tready;
    end
    if (tb.dut.ingest_done)
      ingested_blocks++;

    // merger
    if (in_window(sorted_blocks)) begin
      merger_cycles++;
      if (!tb.dut.u_merger.active)
        merger_idle++;
      else if (tb.dut.u_merger.final_held)
        merger_held++;
      else if (tb.dut.u_merger.go)
        merger_outputs++;
      else if (tb.dut.u_merger.pass_change)
        merger_changes++;
      else
        merger_other++;
    end
    if (tb.dut.sort_done_valid) begin
      if (sorted_blocks < BLOCKS) begin
        lines_of[sorted_blocks] = int'(tb.dut.sort_done_lines);
        line_sum[sorted_blocks] = (sorted_blocks > 0 ? line_sum[sorted_blocks - 1] : 0) + tb.dut.sort_done_lines;
      end
      sorted_blocks++;
    end

    // read issue
    last_push = tb.dut.u_read_issue.active && !tb.dut.u_read_issue.aborting && tb.dut.ar_push_valid
                && tb.dut.ar_push_ready && (tb.dut.u_read_issue.pushed == tb.dut.u_read_issue.lines - 9'd1);
    if (in_window(issued_blocks)) begin
      issue_cycles++;
      if (!tb.dut.u_read_issue.active)
        issue_idle++;
      else if (tb.dut.ar_push_valid && tb.dut.ar_push_ready)
        issue_pushes++;
      else if (tb.dut.ar_push_valid)
        issue_blocked++;
      else
        issue_list_waits++;
    end
    if (last_push)
      issued_blocks++;

    // scatter
    if (in_window(scattered_blocks)) begin
      scatter_cycles++;
      if (tb.dut.ret_valid && tb.dut.ret_ready)
        scatter_fetches++;
      else if (tb.dut.ret_valid && tb.dut.u_scatter.fetch_active)
        scatter_no_room++;
      else if (tb.dut.ret_valid)
        scatter_no_block++;
      else if (tb.dut.u_scatter.fetch_active)
        scatter_starved++;
      scatter_walks += tb.dut.u_scatter.walk_go;
      scatter_credit_stalls += tb.dut.u_scatter.word_ready && tb.dut.u_scatter.line_ready && !tb.dut.u_scatter.credit_ok;
      scatter_writes += $countones(tb.dut.perm_wr_en);
    end
    if (tb.dut.scat_done_valid)
      scattered_blocks++;

    // packer
    if (in_window(packed_blocks)) begin
      packer_cycles++;
      packer_busy += tb.dut.pack_busy;
      packer_beats += tb.m_axis_tvalid && tb.m_axis_tready;
      packer_stalls += tb.m_axis_tvalid && !tb.m_axis_tready;
    end
    if (tb.dut.pack_done_valid)
      packed_blocks++;

    // halves of the run buffers, from claim to release; a release is seen a
    // cycle late, so it is noted before a claim of the same cycle
    for (int s = 0; s < 2; s++)
      if (in_use_before[s] && !tb.dut.u_block_ctrl.in_use[s])
        note(release_at, s);
    in_use_before = tb.dut.u_block_ctrl.in_use;
    if (tb.dut.claim_valid) begin
      if (claims < BLOCKS)
        claim_at[claims] = cycle;
      else
        overflow = 1;
      slot_block[tb.dut.claim_slot] = claims;
      claims++;
    end
    if (tb.dut.formed_valid)
      note(formed_at, tb.dut.formed_slot);
    if (tb.dut.sort_start_valid && tb.dut.sort_start_ready)
      note(start_at, tb.dut.sort_start_slot);
    if (tb.dut.sort_done_valid)
      note(sorted_at, tb.dut.sort_done_slot);
    if (tb.dut.issue_valid && tb.dut.issue_ready)
      note(issue_at, tb.dut.issue_slot);
    if (tb.dut.list_free_valid)
      note(freed_at, tb.dut.list_free_slot);
  end

  // read data channel, its own window by lines of each block in sort order
  always @(posedge tb.mc_clk) begin
    bit beat;
    beat = tb.m_axi_rvalid && tb.m_axi_rready;
    if (in_window(read_blocks)) begin
      read_cycles++;
      if (beat)
        read_beats++;
      else if (tb.m_axi_rvalid)
        read_refused++;
      else if (tb.dut.u_mc_read.in_flight != 6'd0)
        read_latency++;
      else
        read_starved++;
      read_capped += tb.dut.line_valid && !tb.dut.line_ready;
      read_fifo_empty += !tb.dut.line_valid;
      read_fifo_full += tb.dut.return_write_full;
    end
    if (beat) begin
      beats_total++;
      if (read_blocks < BLOCKS && line_sum[read_blocks] != 0 && beats_total == 2 * line_sum[read_blocks])
        read_blocks++;
    end
  end

  // results
  function automatic real per_block(longint count);
    return real'(count) / WINDOW;
  endfunction

  function automatic void fail(string message);
    $display("PROBE FAIL: %s", message);
    exit(1);
  endfunction

  final begin
    real    asked;
    real    ratio;
    real    interval;
    real    bench_interval;
    real    front;
    real    merger;
    real    issue;
    real    reads;
    real    scatter;
    real    packer;
    real    steady;
    real    busiest;
    string  bound;
    longint held;
    longint parts [6];

    // the run itself
    if (tb.errors + tb.protocol.errors != 0 || tb.blocks_checked == 0)
      fail($sformatf("the bench run did not end in BENCH PASS (%0d errors, %0d blocks checked)",
                     tb.errors + tb.protocol.errors, tb.blocks_checked));
    if (output_blocks == 0)
      fail("counted no block");
    if (overflow || output_blocks != BLOCKS)
      fail($sformatf("counted %0d blocks at the output, the workload has %0d", output_blocks, BLOCKS));
    if (ingested_blocks < BLOCKS || sorted_blocks < BLOCKS || issued_blocks < BLOCKS || read_blocks < BLOCKS
        || scattered_blocks < BLOCKS || packed_blocks < BLOCKS)
      fail($sformatf("a unit window did not close: ingested %0d, sorted %0d, issued %0d, read %0d, scattered %0d, packed %0d",
                     ingested_blocks, sorted_blocks, issued_blocks, read_blocks, scattered_blocks, packed_blocks));
    if (core_ns == 0.0 || mc_ns == 0.0)
      fail("clock periods not measured");
    if ($value$plusargs("period_ns=%f", asked) && (asked - core_ns > 0.0005 || core_ns - asked > 0.0005))
      fail($sformatf("core_clk ran at %0.4f ns, +period_ns asked %0.4f", core_ns, asked));
    if ($value$plusargs("mc_period_ns=%f", asked) && (asked - mc_ns > 0.0005 || mc_ns - asked > 0.0005))
      fail($sformatf("mc_clk ran at %0.4f ns, +mc_period_ns asked %0.4f", mc_ns, asked));

    // the bench's own figure over the same window
    interval = per_block(output_cycles);
    bench_interval = real'(tb.block_end_cycle[LAST] - tb.block_end_cycle[FIRST]) / WINDOW;
    if (interval != bench_interval)
      fail($sformatf("window of %0.1f cycles a block, the bench's figure %0.1f", interval, bench_interval));

    // busy core cycles a block
    ratio = mc_ns / core_ns;
    front = per_block(front_beats);
    merger = per_block(merger_outputs + merger_changes + merger_other);
    issue = per_block(issue_pushes + issue_list_waits);
    reads = per_block(read_beats) * ratio;
    scatter = per_block(scatter_fetches + scatter_no_room);
    packer = per_block(packer_busy);
    held = 0;
    foreach (parts[i])
      parts[i] = 0;
    for (int k = FIRST + 1; k <= LAST; k++) begin
      held += release_at[k] - claim_at[k];
      parts[0] += formed_at[k] - claim_at[k];
      parts[1] += start_at[k] - formed_at[k];
      parts[2] += sorted_at[k] - start_at[k];
      parts[3] += issue_at[k] - sorted_at[k];
      parts[4] += freed_at[k] - issue_at[k];
      parts[5] += release_at[k] - freed_at[k];
    end
    steady = per_block(merger_cycles);

    // The unit with the most busy cycles a block sets the rate. If none comes
    // near the rate that blocks pass the merger, a loop between units does.
    busiest = reads;
    bound = "read beats";
    if (merger > busiest) begin
      busiest = merger;
      bound = "merge passes";
    end
    if (scatter > busiest) begin
      busiest = scatter;
      bound = "scatter";
    end
    if (packer > busiest) begin
      busiest = packer;
      bound = "packer";
    end
    if (front > busiest) begin
      busiest = front;
      bound = "front end";
    end
    if (issue > busiest) begin
      busiest = issue;
      bound = "read issue";
    end
    if (busiest < 0.98 * steady)
      bound = "unresolved";

    $display("probe: core_clk %0.3f ns, mc_clk %0.3f ns, block interval %0.1f core cycles (%0.1f ns), bench figure %0.1f",
             core_ns, mc_ns, interval, interval * core_ns, bench_interval);
    $display("probe: unit intervals, core cycles a block: ingest %0.1f, sort %0.1f, issue %0.1f, read %0.1f, scatter %0.1f, pack %0.1f",
             per_block(front_cycles), per_block(merger_cycles), per_block(issue_cycles), per_block(read_cycles) * ratio,
             per_block(scatter_cycles), per_block(packer_cycles));
    $display("probe: front end a block: %0.1f beats, %0.1f cycles waiting for a half", front, per_block(front_waits));
    $display("probe: merger a block: %0.1f output, %0.1f pass change, %0.1f fill and drain, %0.1f held for the map, %0.1f idle",
             per_block(merger_outputs), per_block(merger_changes), per_block(merger_other), per_block(merger_held),
             per_block(merger_idle));
    $display("probe: read issue a block: %0.1f pushes, %0.1f list waits, %0.1f blocked by the address fifo, %0.1f idle",
             per_block(issue_pushes), per_block(issue_list_waits), per_block(issue_blocked), per_block(issue_idle));
    $display("probe: read channel a block, mc cycles: %0.1f beats, %0.1f refused, %0.1f latency gaps, %0.1f nothing in flight, %0.1f lines capped, %0.1f address fifo empty, %0.1f return fifo full",
             per_block(read_beats), per_block(read_refused), per_block(read_latency), per_block(read_starved),
             per_block(read_capped), per_block(read_fifo_empty), per_block(read_fifo_full));
    $display("probe: scatter a block: %0.1f fetches, %0.1f beats waiting for a line register, %0.1f beats waiting for the block, %0.1f waiting for data, %0.1f walker steps, %0.1f credit stalls, %0.1f bank writes",
             per_block(scatter_fetches), per_block(scatter_no_room), per_block(scatter_no_block), per_block(scatter_starved),
             per_block(scatter_walks), per_block(scatter_credit_stalls), per_block(scatter_writes));
    $display("probe: packer a block: %0.1f busy, %0.1f beats, %0.1f port stalls", packer, per_block(packer_beats),
             per_block(packer_stalls));
    $display("probe: half held a block: %0.1f, claim to formed %0.1f, to sort start %0.1f, sort %0.1f, to issue %0.1f, issue %0.1f, to release %0.1f",
             per_block(held), per_block(parts[0]), per_block(parts[1]), per_block(parts[2]), per_block(parts[3]),
             per_block(parts[4]), per_block(parts[5]));
    $display("THROUGHPUT core_ns %0.3f mc_ns %0.3f interval %0.1f interval_ns %0.1f margin %0.1f steady %0.1f front %0.1f merger %0.1f issue %0.1f reads %0.1f scatter %0.1f packer %0.1f bound %s",
             core_ns, mc_ns, interval, interval * core_ns, TARGET - interval, steady, front, merger, issue, reads, scatter,
             packer, bound);
  end

endmodule
