// Frontage-IPF testbench runs, declared inside the testbench module

  // The runs live in a class so that Verilator compiles each task once instead of
  // inlining it at every call.
  class bench_runs;

    task core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task wait_fetch_idle(int settle = 24);
      @(posedge core_clk);
      wait (fetch_drained);
      core_cycles(settle);
    endtask

    // Waits until no request has been sent for a while
    task wait_quiet(int quiet = 48);
      longint last;
      int guard;
      wait_fetch_idle();
      last = prefetches_seen;
      guard = 0;
      for (int idle = 0; idle < quiet; ) begin
        @(posedge core_clk);
        if (prefetches_seen != last) begin
          last = prefetches_seen;
          idle = 0;
        end else begin
          idle++;
        end
        guard++;
        if (guard > 200000) begin
          fail("prefetch ports never went quiet");
          return;
        end
      end
    endtask

    task ahb_write(logic [5:0] offset, logic [31:0] data);
      logic [31:0] unused;
      logic [31:0] address;
      address = {$urandom} & 32'hFFFF_FFC0 | {26'd0, offset};
      ahb_access(1, address, data, HSIZE_WORD, $urandom_range(0, 1) ? HTRANS_NONSEQ : HTRANS_SEQ, 0, unused);
      registers.write(offset, data);
      if (registers.writes_configuration(offset))
        config_written();
    endtask

    task ahb_read(logic [5:0] offset, output logic [31:0] data);
      logic [31:0] address;
      address = {$urandom} & 32'hFFFF_FFC0 | {26'd0, offset};
      ahb_access(0, address, 32'd0, HSIZE_WORD, $urandom_range(0, 1) ? HTRANS_NONSEQ : HTRANS_SEQ, 0, data);
    endtask

    // Reads a register and compares the bits that the register model knows
    task ahb_check(logic [5:0] offset, string what = "");
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] known;
      ahb_read(offset, data);
      expected = registers.read(offset, known);
      if ((data & known) !== (expected & known))
        fail($sformatf("register %h%s read %h, expected %h under mask %h", offset, what, data, expected, known));
    endtask

    task wait_status(logic [31:0] mask, logic [31:0] value, string what, int limit = 4000);
      logic [31:0] status;
      for (int i = 0; i < limit; i++) begin
        ahb_read(REG_STATUS, status);
        if ((status & mask) == value)
          return;
      end
      fail($sformatf("STATUS never showed %s (last %h)", what, status));
    endtask

    task wait_config_done();
      wait_status(32'h1 << STATUS_CONFIG_BUSY, 32'h0, "CONFIG_BUSY clear");
    endtask

    // Waits for the core to act on the state in CONTROL, out of reset and swept
    task wait_live(int state);
      logic [31:0] mask;
      logic [31:0] value;
      mask = (32'h1 << STATUS_CORE_IN_RESET) | (32'h1 << STATUS_SWEEP_DONE) | (32'h1 << STATUS_CONFIG_BUSY) | 32'h3;
      value = (32'h1 << STATUS_SWEEP_DONE) | 32'(state);
      wait_status(mask, value, $sformatf("live state %0d after the sweep", state));
      expect_live(state);
    endtask

    // Configuration block: registers, then the model once the core has it. Issue progress
    // is not judged while the state is in flight.
    task set_state(int state);
      issue_held = 1;
      if (state != STATE_PAUSE)
        pause_expected = 0;
      ahb_write(REG_CONTROL, 32'(state) | ($urandom & 32'hFFFF_FFFC));
      wait_config_done();
      wait_live(state);
      model.configure(state, int'(registers.window), registers.bound_low, registers.bound_high,
                      state == STATE_IDLE || state == STATE_RECORD);
      pause_expected = state == STATE_PAUSE;
      issue_held = 0;
    endtask

    task set_window(int window);
      ahb_write(REG_WINDOW_SIZE, 32'(window));
      wait_config_done();
      model.configure(model.state, int'(registers.window), registers.bound_low, registers.bound_high, 0);
    endtask

    task set_bounds(line_t low, line_t high);
      ahb_write(REG_BOUND_LOW_LO, low[31:0]);
      ahb_write(REG_BOUND_LOW_HI, {18'd0, low[45:32]});
      ahb_write(REG_BOUND_HIGH_LO, high[31:0]);
      ahb_write(REG_BOUND_HIGH_HI, {18'd0, high[45:32]});
      wait_config_done();
      model.configure(model.state, int'(registers.window), registers.bound_low, registers.bound_high, 0);
    endtask

    task take_snapshot();
      logic [31:0] data;
      longint low_cycles;
      longint high_cycles;
      int guard;

      low_cycles = longint'(edges_since_release()) - 4;
      ahb_write(REG_SNAPSHOT, $urandom);
      guard = 0;
      do begin
        ahb_read(REG_SNAPSHOT, data);
        if (data[31:1] != 0)
          fail($sformatf("SNAPSHOT read %h has unused bits set", data));
        guard++;
      end while (data[0] && guard < 2000);
      if (data[0])
        fail("SNAPSHOT_BUSY never cleared");
      high_cycles = longint'(edges_since_release()) + 1;

      for (int i = 0; i < COUNTERS; i++) begin
        ahb_read(6'(REG_RECORDS + 4 * i), data);
        counters[i] = data;
        registers.counters[i] = data;
      end
      registers.counters_known = 1;

      if (longint'(counters[COUNTER_CYCLES]) < low_cycles || longint'(counters[COUNTER_CYCLES]) > high_cycles)
        fail($sformatf("CYCLES %0d outside %0d to %0d core cycles since the reset release",
                       counters[COUNTER_CYCLES], low_cycles, high_cycles));
    endtask

    // After the ports went quiet, every counter against the model
    task check_counters(bit skipped_exact = 1);
      longint low;
      longint high;
      take_snapshot();
      model.filtered_range(low, high);
      if (counters[COUNTER_RECORDS] != 32'(model.records))
        fail($sformatf("RECORDS %0d, model %0d", counters[COUNTER_RECORDS], model.records));
      if (model.predict_replay) begin
        if (counters[COUNTER_TRIGGERS] != 32'(model.triggers))
          fail($sformatf("TRIGGERS %0d, model %0d", counters[COUNTER_TRIGGERS], model.triggers));
        if (counters[COUNTER_TRIGGERS_DROPPED] != 32'(model.triggers_dropped))
          fail($sformatf("TRIGGERS_DROPPED %0d, model %0d", counters[COUNTER_TRIGGERS_DROPPED], model.triggers_dropped));
        if (longint'(counters[COUNTER_PREFETCHES_FILTERED]) < low || longint'(counters[COUNTER_PREFETCHES_FILTERED]) > high)
          fail($sformatf("PREFETCHES_FILTERED %0d, model %0d to %0d", counters[COUNTER_PREFETCHES_FILTERED], low, high));
      end
      if (skipped_exact && (longint'(counters[COUNTER_LOOKUPS_SKIPPED]) < model.lookups_skipped ||
                            longint'(counters[COUNTER_LOOKUPS_SKIPPED]) > model.lookups_skipped + model.lookups_skipped_slack))
        fail($sformatf("LOOKUPS_SKIPPED %0d, model %0d to %0d", counters[COUNTER_LOOKUPS_SKIPPED], model.lookups_skipped,
                       model.lookups_skipped + model.lookups_skipped_slack));
      if (counters[COUNTER_PREFETCHES_ISSUED] != 32'(prefetches_seen))
        fail($sformatf("PREFETCHES_ISSUED %0d, %0d seen at the ports", counters[COUNTER_PREFETCHES_ISSUED], prefetches_seen));
    endtask

    // Payload check for phases in which no expanded line may be dropped
    task watch_payloads();
      payload_watch_drops = model.possible_drops;
      payload_watch = 1;
    endtask

    task end_payload_watch();
      payload_watch = 0;
      if (model.possible_drops != payload_watch_drops)
        fail("bench: a line of the watched phase may be dropped, so the payload check did not hold throughout");
    endtask

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    // Asserted at once, released near the middle of a core cycle
    task core_reset(int cycles);
      core_rst_n = 1'b0;
      -> pins_changed;
      core_reset_time = $realtime;
      live_known = 0;
      model.core_reset();
      l2_clear();
      prefetches_seen = 0;
      credit_error_expected = 0;
      break_watch = 0;
      latency_armed = 0;
      repeat (cycles) @(posedge core_clk);
      #(core_period_ns * 0.3);
      core_rst_n = 1'b1;
      -> pins_changed;
      release_edge = core_edge;
      release_time = $realtime;
    endtask

    // Back in the state that CONTROL holds, with the model swept and configured
    task after_core_reset();
      wait_live(int'(registers.control));
      model.finish_sweep();
      model.configure(int'(registers.control), int'(registers.window), registers.bound_low, registers.bound_high, 0);
      pause_expected = registers.control == 2'(STATE_PAUSE);
    endtask

    task ahb_reset(int cycles);
      @(negedge ahb_hclk);
      ahb_hresetn = 1'b0;
      ahb_reset_time = $realtime;
      live_known = 0;
      repeat (cycles) @(negedge ahb_hclk);
      ahb_hresetn = 1'b1;
      ahb_reset_time = $realtime;
      registers.reset();
    endtask

    // Both resets from time zero, the AHB side first
    task power_up();
      core_rst_n = 1'b0;
      -> pins_changed;
      ahb_hresetn = 1'b0;
      core_reset_time = 0;
      ahb_drive_idle();
      model = new();
      model.trace = trace_model;
      registers = new();
      repeat (4) @(negedge ahb_hclk);
      ahb_hresetn = 1'b1;
      ahb_reset_time = $realtime;
      repeat (6) @(posedge core_clk);
      #(core_period_ns * 0.3);
      core_rst_n = 1'b1;
      -> pins_changed;
      release_edge = core_edge;
      release_time = $realtime;
      after_core_reset();
    endtask

    task finish_run();
      wait_quiet();
      model.final_check();
      while (model.problems.size() > 0)
        fail(model.problems.pop_front());
      wait (printed == failures);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $finish;
    endtask

    //--------------------------------------------------------------------------
    // Stimulus helpers
    //--------------------------------------------------------------------------

    localparam asid_t ASID = 12'h3A5;

    int region_serial = 0;
    logic [13:0] region_top = 14'h0155;
    bit set_reserved[256] = '{default: 0};
    bit key_used[bit [14:0]];

    // A line in a region never used before. The serial is spread by an odd multiplier,
    // so that regions, sets and tags all vary. We also keep the set and tag of the line
    // and of the extra lines after it in its region apart from those of earlier lines,
    // so that no lookup hits falsely unless a run asks for it. Sets reserved for a run
    // are avoided.
    function line_t fresh_line(int offset = -1, asid_t asid = ASID, int extra = 0);
      line_t line;
      bit clash;
      do begin
        region_serial++;
        line[45:32] = region_top;
        line[31:4] = 28'(region_serial) * 28'h9E3_779B;
        line[3:0] = offset < 0 ? 4'($urandom_range(0, 15 - extra)) : 4'(offset);
        clash = set_reserved[index_set(line, asid)];
        for (int i = 0; i <= extra; i++)
          if (key_used.exists({index_set(line + 46'(i), asid), index_tag(line + 46'(i))}))
            clash = 1;
      end while (clash);
      for (int i = 0; i <= extra; i++)
        key_used[{index_set(line + 46'(i), asid), index_tag(line + 46'(i))}] = 1;
      return line;
    endfunction

    // A line of the given set with a tag not used before
    function line_t line_in_set(logic [7:0] set, asid_t asid = ASID);
      line_t line;
      bit [14:0] key;
      do begin
        region_serial++;
        line[45:32] = region_top;
        line[31:4] = 28'(region_serial) * 28'h9E3_779B;
        line[3:0] = 4'($urandom);
        line[7:0] = set ^ line[15:8] ^ asid[7:0];
        key = {set, index_tag(line)};
      end while (key_used.exists(key));
      key_used[key] = 1;
      return line;
    endfunction

    // Sends one transfer and waits until it is taken and its gap has passed
    task put(logic [1:0] kind, line_t line, asid_t asid, int demand, int gap);
      send(kind, line, asid, demand, gap);
      wait_fetch_idle(0);
    endtask

    // Row count targets, met by COUNT transfers before the transfer that writes a row's last record
    int row_target[int];

    function int records_written_by(logic [1:0] kind, line_t line);
      if (!model.sweep_done || !(model.state == STATE_RECORD || model.state == STATE_REPLAY))
        return 0;
      if (kind == KIND_BREAK)
        return model.open_count + 1;
      if (kind != KIND_MISS || !model.in_bounds(line))
        return 0;
      for (int i = 0; i < model.open_count; i++)
        if (model.open_region[i] == line_region(line))
          return 0;
      return model.open_count == OPEN_REGIONS ? 1 : 0;
    endfunction

    task top_up(logic [1:0] kind, line_t line, int demand);
      int records;
      int row;
      int needed;
      records = records_written_by(kind, line);
      if (records == 0 || int'(model.wp[2:0]) + records < ROW_SLOTS)
        return;
      row = int'(model.wp[10:3]);
      if (!row_target.exists(row))
        return;
      needed = row_target[row] - model.running_count - demand;
      if (needed < 0)
        fail($sformatf("bench: row %0d already holds %0d demand lines, above its target %0d",
                       row, model.running_count + demand, row_target[row]));
      while (needed > 0) begin
        put(KIND_COUNT, '0, ASID, needed > 15 ? 15 : needed, 1);
        needed -= 15;
      end
    endtask

    // Misses are kept four cycles apart, so that an insert's write never meets the next
    // miss's lookup, which would make the outcome depend on the index pipeline.
    localparam int MISS_SPACING = 4;

    task record_miss(line_t line, asid_t asid, int demand, int gap);
      top_up(KIND_MISS, line, demand);
      put(KIND_MISS, line, asid, demand, gap < MISS_SPACING ? MISS_SPACING : gap);
    endtask

    task record_break(int demand, int gap);
      top_up(KIND_BREAK, '0, demand);
      put(KIND_BREAK, '0, ASID, demand, gap);
    endtask

    // BREAK records until the next record lands in the given slot of a row with its stream start free
    task align_slot(int slot);
      int guard;
      guard = 0;
      while (model.open_count != 0 || int'(model.wp[2:0]) != slot ||
             (model.start_row_taken && model.start_row == model.wp[11:3])) begin
        record_break(0, 1);
        guard++;
        if (guard > 40) begin
          fail("bench: could not align the write pointer");
          return;
        end
      end
    endtask

    // A record's misses: the opening line, then further lines of the same region
    function void add_record(ref line_t misses[$], input line_t first, input int extra);
      misses.push_back(first);
      for (int i = 1; i <= extra; i++)
        misses.push_back({first[45:4], 4'(first[3:0] + 4'(i))});
    endfunction

    function void add_stream(ref line_t misses[$], input int records, input int max_extra, input asid_t asid = ASID);
      for (int r = 0; r < records; r++) begin
        int extra;
        extra = $urandom_range(0, max_extra);
        add_record(misses, fresh_line(-1, asid, extra), extra);
      end
    endfunction

    // A record whose footprint is drawn from a few shapes: one line, a line with line 15, two or three
    // lines in a run, or a scattered handful
    function void add_shaped(ref line_t misses[$]);
      line_t opening;
      int offsets[$];
      int count;
      bit [15:0] used;
      opening = fresh_line();
      count = $urandom_range(1, 7);
      case ($urandom_range(0, 7))
        0, 1: ;
        2: offsets = '{15};
        3: offsets = '{$urandom_range(0, 14), 15};
        4: offsets = '{$urandom_range(0, 14), $urandom_range(0, 14), 15};
        5: for (int i = 1; i <= count && i <= 2; i++)
             offsets.push_back(int'(opening[3:0]) + i);
        default: for (int i = 0; i < count; i++)
                   offsets.push_back($urandom_range(0, 15));
      endcase
      used = 16'd1 << opening[3:0];
      misses.push_back(opening);
      foreach (offsets[i]) begin
        if (offsets[i] < 16 && !used[offsets[i]]) begin
          used[offsets[i]] = 1;
          misses.push_back({opening[45:4], 4'(offsets[i])});
        end
      end
    endfunction

    task record_program(line_t misses[$], asid_t asid, int demand, int gap);
      foreach (misses[i])
        record_miss(misses[i], asid, demand, gap);
    endtask

    task expect_indexed(line_t line, asid_t asid, string what);
      pointer_t pointer;
      if (!model.lookup(line, asid, pointer))
        fail($sformatf("bench: %s line %h was not made a stream start", what, line));
    endtask

    // Queued back to back, one new region a cycle. We start at a row boundary and end on
    // one, so that each row's first miss makes its insert and later misses follow it.
    task burst(int misses, asid_t asid = ASID);
      align_slot(0);
      misses = (misses + ROW_SLOTS - 1) / ROW_SLOTS * ROW_SLOTS;
      model.back_to_back = 1;
      for (int i = 0; i < misses; i++)
        send_miss(fresh_line(-1, asid), asid, $urandom_range(0, 3), 0);
      wait_fetch_idle(0);
      model.back_to_back = 0;
      core_cycles(16);
    endtask

    // Arms the latency measurement and sends the trigger
    task timed_trigger(line_t line, asid_t asid, int gap);
      latency_line = line;
      latency_start = -1;
      latency_result = -1;
      latency_armed = 1;
      put(KIND_MISS, line, asid, 0, gap);
    endtask

    //--------------------------------------------------------------------------
    // latency: uncontended trigger to first useful prefetch
    //--------------------------------------------------------------------------

    task test_latency();
      line_t triggers[$];
      longint worst;

      power_up();
      set_state(STATE_RECORD);

      // One stream per starting slot, half of them with the trigger alone in its record
      for (int slot = 0; slot < ROW_SLOTS; slot++) begin
        line_t misses[$];
        line_t trigger;
        align_slot(slot);
        trigger = fresh_line($urandom_range(0, 13), ASID, slot % 2);
        add_record(misses, trigger, slot % 2);
        for (int r = 0; r < 6; r++)
          add_record(misses, fresh_line(-1, ASID, r % 3), r % 3);
        record_program(misses, ASID, 2, 3);
        record_break(0, 3);
        expect_indexed(trigger, ASID, "trigger");
        triggers.push_back(trigger);
      end

      set_state(STATE_REPLAY);
      watch_payloads();
      worst = 0;
      foreach (triggers[i]) begin
        wait_quiet();
        timed_trigger(triggers[i], ASID, 40);
        wait_quiet();
        if (latency_result < 0) begin
          fail($sformatf("no prefetch after the trigger on %h", triggers[i]));
        end else begin
          note($sformatf("trigger in slot %0d: first prefetch %0d edges after the trigger", i, latency_result));
          if (latency_result > 8)
            fail($sformatf("trigger in slot %0d: first prefetch after %0d edges, limit 8", i, latency_result));
          if (latency_result > worst)
            worst = latency_result;
        end
        record_break(0, 8);
      end

      $display("FIGURE trigger_latency_cycles %0d", worst);
      wait_quiet();
      end_payload_watch();
      check_counters();
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // pacing: accumulated thresholds and first-row scaling
    //--------------------------------------------------------------------------

    task pacing_case(int slot, int window, int counts[$], bit single_steps);
      line_t misses[$];
      line_t trigger;
      longint thresholds[$];
      longint last_threshold;
      int rows;
      int row;

      note($sformatf("pacing: trigger slot %0d, window %0d", slot, window));
      core_reset(5);
      after_core_reset();
      set_state(STATE_RECORD);
      set_window(window);
      row_target.delete();
      foreach (counts[j])
        row_target[j] = counts[j];

      // Single-line records from the trigger's slot on, every row count set by COUNT transfers
      align_slot(slot);
      rows = window + 9;
      trigger = fresh_line();
      misses.push_back(trigger);
      for (int i = 1; i < rows * ROW_SLOTS; i++)
        misses.push_back(fresh_line());
      record_program(misses, ASID, 0, 2);
      record_break(0, 4);
      expect_indexed(trigger, ASID, "pacing trigger");
      if (model.wp[11:3] < 9'(window + 9))
        fail("bench: pacing stream shorter than its checks");

      // Thresholds from the recorded counts
      for (int k = window; k <= window + 7; k++) begin
        longint row_counts[$];
        for (int j = 0; j <= k - window; j++)
          row_counts.push_back(longint'(counts[j]));
        thresholds.push_back(pacing_threshold(row_counts, slot, k, window));
      end

      set_state(STATE_REPLAY);
      pacing_demand = 0;
      row_first_demand.delete();
      pacing_watch = 1;
      put(KIND_MISS, trigger, ASID, 0, 24);

      // Demand in steps that land on each threshold, with time for a release to show
      last_threshold = thresholds[thresholds.size() - 1];
      while (pacing_demand <= last_threshold + 4) begin
        longint next;
        longint step;
        next = last_threshold + 5;
        foreach (thresholds[i])
          if (thresholds[i] > pacing_demand && thresholds[i] < next)
            next = thresholds[i];
        step = next - pacing_demand;
        if (step > 15)
          step = 15;
        if (!single_steps && step > 3)
          step = 3;
        if ($urandom_range(0, 3) == 0)
          put(KIND_RESERVED, fresh_line(), ASID, int'(step), 24);
        else
          put(KIND_COUNT, '0, ASID, int'(step), 24);
      end
      wait_quiet();
      pacing_watch = 0;

      // Rows released at the trigger, then one per threshold
      for (int k = 0; k < window; k++) begin
        row = int'(8'(k));
        if (!row_first_demand.exists(row)) begin
          if (k > 0 || slot < ROW_SLOTS - 1)
            fail($sformatf("row %0d, released at the trigger, sent nothing", row));
        end else if (row_first_demand[row] != 0)
          fail($sformatf("row %0d, released at the trigger, first sent at demand %0d", row, row_first_demand[row]));
      end
      for (int k = window; k < window + 7; k++) begin
        longint expected;
        row = k;
        expected = thresholds[k - window];
        if (!row_first_demand.exists(row)) begin
          fail($sformatf("row %0d never sent, threshold %0d", row, expected));
        end else begin
          note($sformatf("row %0d first sent at demand %0d, threshold %0d", row, row_first_demand[row], expected));
          if (row_first_demand[row] < expected)
            fail($sformatf("row %0d sent at demand %0d, before its threshold %0d", row, row_first_demand[row], expected));
          if (single_steps && row_first_demand[row] != expected)
            fail($sformatf("row %0d sent at demand %0d, threshold %0d", row, row_first_demand[row], expected));
        end
      end
      for (int k = window + 8; k < rows; k++)
        if (row_first_demand.exists(k))
          fail($sformatf("row %0d sent after the stream had eight unconfirmed rows", k));

      // The abandoned stream's context is free, so the same trigger starts a new one
      put(KIND_MISS, trigger, ASID, 0, 24);
      wait_quiet();
      check_counters();
    endtask

    // A stream that holds a context and sends nothing. Its trigger sits alone in the last slot of a row
    // counted at 4,000 demand lines, so with a window of one its next row waits for 500.
    task hold_context();
      line_t trigger;
      align_slot(7);
      row_target[int'(model.wp[10:3])] = 4000;
      trigger = fresh_line();
      record_miss(trigger, ASID, 0, 2);
      record_break(0, 2);
      expect_indexed(trigger, ASID, "holding stream");
      held_triggers.push_back(trigger);
    endtask

    line_t held_triggers[$];

    // Edges from the releasing transfer to the first and last line of each row of the pair, for stream A then B.
    // They are the RTL's own edges when the case was written. They follow the replay pipeline and the selection's
    // rotating priority, so a change to either moves them, and the failure message gives the edges seen.
    localparam int PAIR_ROWS = 4;
    localparam int PAIR_EDGES[2][PAIR_ROWS][2] = '{
      '{'{8, 20}, '{13, 24}, '{13, 24}, '{13, 26}},
      '{'{8, 30}, '{12, 36}, '{12, 36}, '{12, 36}}
    };

    // Two streams paced together in the contexts after the held ones, A of two-line records and B of
    // four-line records. Each cycle in which A offers two lines, B gets one lane and keeps lines for the next
    // cycle, so the edge at which each row's lines leave depends on B's count of buffered lines after a take.
    task pacing_pair(int held);
      line_t stream[2][$];
      int first_row[2];
      longint release_edge[PAIR_ROWS][2];

      note($sformatf("pacing: two streams behind %0d held contexts", held));
      core_reset(5);
      after_core_reset();
      set_state(STATE_RECORD);
      set_window(1);
      held_triggers.delete();
      for (int i = 0; i < held; i++)
        hold_context();

      // Rows of 16 demand lines, so both streams share every threshold
      for (int s = 0; s < 2; s++) begin
        align_slot(0);
        first_row[s] = int'(model.wp[10:3]);
        for (int r = 0; r < PAIR_ROWS; r++)
          row_target[first_row[s] + r] = 16;
        for (int i = 0; i < PAIR_ROWS * ROW_SLOTS; i++)
          add_record(stream[s], fresh_line(-1, ASID, 1 + 2 * s), 1 + 2 * s);
        record_program(stream[s], ASID, 0, 1);
        record_break(0, 4);
        expect_indexed(stream[s][0], ASID, "paced pair");
      end
      row_target.delete();

      set_state(STATE_REPLAY);
      foreach (held_triggers[i])
        put(KIND_MISS, held_triggers[i], ASID, 0, 4);
      wait_quiet();
      watch_payloads();
      line_sent_edge.delete();
      line_sends.delete();
      sends_watch = 1;
      put(KIND_MISS, stream[0][0], ASID, 0, 0);
      release_edge[0][0] = last_take_edge;
      put(KIND_MISS, stream[1][0], ASID, 0, 40);
      release_edge[0][1] = last_take_edge;
      for (int r = 1; r < PAIR_ROWS; r++) begin
        put(KIND_COUNT, '0, ASID, 15, 0);
        put(KIND_COUNT, '0, ASID, 1, 60);
        release_edge[r] = '{last_take_edge, last_take_edge};
      end
      wait_quiet();
      sends_watch = 0;
      end_payload_watch();

      // First and last line of every row against the edges of its release
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < PAIR_ROWS; r++) begin
          longint first;
          longint last;
          first = -1;
          last = -1;
          for (int i = r * ROW_SLOTS * (2 + 2 * s); i < (r + 1) * ROW_SLOTS * (2 + 2 * s); i++) begin
            line_t line;
            line = stream[s][i];
            if (!line_sent_edge.exists(line)) begin
              if (i > 0)
                fail($sformatf("pair stream %0d: line %h of row %0d never sent", s, line, r));
              continue;
            end
            if (first < 0 || line_sent_edge[line] - release_edge[r][s] < first)
              first = line_sent_edge[line] - release_edge[r][s];
            if (line_sent_edge[line] - release_edge[r][s] > last)
              last = line_sent_edge[line] - release_edge[r][s];
          end
          if (first != PAIR_EDGES[s][r][0] || last != PAIR_EDGES[s][r][1])
            fail($sformatf("pair stream %0d row %0d: lines at edges %0d to %0d after the release, expected %0d to %0d",
                           s, r, first, last, PAIR_EDGES[s][r][0], PAIR_EDGES[s][r][1]));
        end
      end
      check_counters();
    endtask

    // Lines sent from each row behind the trigger's, with the edges of the first and last after the trigger
    // transfer. Like the pair's, they are the RTL's own edges when the case was written.
    localparam int CHAIN_ROWS = 9;
    localparam int CHAIN_SENDS[CHAIN_ROWS][3] = '{
      '{8, 16, 20}, '{8, 21, 25}, '{4, 26, 28}, '{0, -1, -1}, '{0, -1, -1}, '{0, -1, -1}, '{0, -1, -1},
      '{0, -1, -1}, '{0, -1, -1}
    };

    // A stream of single-line records whose rows all count zero demand lines, in the first context after the
    // held ones. The trigger sits alone in the last slot of its row and the window is one row, so each later row
    // is released as soon as the context has its count, which it reads alone in the window table. The releases
    // outrun the reads, and the release that ends the stream cuts off the reads behind it. So a count read
    // granted late shows in the first row's edges and in the lines sent before the cut.
    task pacing_chain(int held);
      line_t misses[$];
      longint trigger_edge;

      note($sformatf("pacing: a stream of zero-count rows behind %0d held contexts", held));
      core_reset(5);
      after_core_reset();
      set_state(STATE_RECORD);
      set_window(1);
      row_target.delete();
      held_triggers.delete();
      for (int i = 0; i < held; i++)
        hold_context();

      align_slot(ROW_SLOTS - 1);
      for (int i = 0; i <= CHAIN_ROWS * ROW_SLOTS; i++)
        misses.push_back(fresh_line());
      record_program(misses, ASID, 0, 2);
      record_break(0, 4);
      expect_indexed(misses[0], ASID, "chained stream");

      set_state(STATE_REPLAY);
      foreach (held_triggers[i])
        put(KIND_MISS, held_triggers[i], ASID, 0, 4);
      wait_quiet();
      watch_payloads();
      line_sent_edge.delete();
      line_sends.delete();
      sends_watch = 1;
      put(KIND_MISS, misses[0], ASID, 0, 0);
      trigger_edge = last_take_edge;
      wait_quiet();
      sends_watch = 0;
      end_payload_watch();

      // Lines and edges of every row against the table
      if (line_sent_edge.exists(misses[0]))
        fail("chained stream: the trigger line was sent");
      for (int r = 0; r < CHAIN_ROWS; r++) begin
        int sent;
        longint first;
        longint last;
        sent = 0;
        first = -1;
        last = -1;
        for (int i = 1 + r * ROW_SLOTS; i <= (r + 1) * ROW_SLOTS; i++) begin
          longint sent_edge;
          if (!line_sent_edge.exists(misses[i]))
            continue;
          sent_edge = line_sent_edge[misses[i]] - trigger_edge;
          if (first < 0 || sent_edge < first)
            first = sent_edge;
          if (sent_edge > last)
            last = sent_edge;
          sent++;
        end
        if (sent != CHAIN_SENDS[r][0] || first != CHAIN_SENDS[r][1] || last != CHAIN_SENDS[r][2])
          fail($sformatf("chained stream row %0d: %0d lines at edges %0d to %0d after the trigger, expected %0d at %0d to %0d",
                         r + 1, sent, first, last, CHAIN_SENDS[r][0], CHAIN_SENDS[r][1], CHAIN_SENDS[r][2]));
      end
      check_counters();
    endtask

    task test_pacing();
      power_up();
      pacing_case(0, 2, '{80, 80, 80, 80, 80, 80, 80, 80, 80, 80, 80}, 1);
      pacing_case(6, 2, '{80, 80, 80, 80, 80, 80, 80, 80, 80, 80, 80}, 1);
      pacing_case(3, 3, '{40, 120, 8, 0, 200, 16, 64, 30, 90, 10, 50, 25}, 1);
      pacing_case(7, 1, '{15, 0, 33, 7, 100, 1, 2, 3, 44, 9}, 1);
      pacing_case(2, 4, '{70, 70, 5, 300, 12, 12, 12, 40, 40, 40, 40, 40, 40}, 0);
      // The pair runs in contexts 9 and 10, which the single streams never reach
      pacing_pair(MIN_CONTEXTS - 3);
      // The chain runs in context 6, whose table reads meet the read priority's mask at every position
      pacing_chain(MIN_CONTEXTS / 2);
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // contexts: every context paced at once, every context waiting at the write pointer, and every
    // context counting three-line shapes
    //--------------------------------------------------------------------------

    localparam int CONTEXT_STREAMS = MIN_CONTEXTS;

    // A row of full footprints replayed by a context alone. The selection takes two lines a cycle
    // from one context, so its lines leave on both ports in nearly every cycle.
    task dense_burst();
      line_t misses[$];
      longint span;
      align_slot(0);
      for (int r = 0; r < ROW_SLOTS; r++) begin
        line_t opening;
        opening = fresh_line(0);
        for (int offset = 0; offset < 16; offset++)
          misses.push_back({opening[45:4], 4'(offset)});
      end
      record_program(misses, ASID, 0, 1);
      record_break(0, 4);
      expect_indexed(misses[0], ASID, "dense stream");
      burst_count = 0;
      burst_watch = 1;
      put(KIND_MISS, misses[0], ASID, 0, 24);
      wait_quiet();
      burst_watch = 0;
      span = burst_last_edge - burst_first_edge + 1;
      note($sformatf("dense stream: %0d lines in %0d cycles", burst_count, span));
      if (burst_count != 16 * ROW_SLOTS - 1)
        fail($sformatf("dense stream sent %0d lines, expected %0d", burst_count, 16 * ROW_SLOTS - 1));
      else if (span > burst_count / 2 + 16)
        fail($sformatf("dense stream took %0d cycles for %0d lines from one context", span, burst_count));
    endtask

    // Lines still owed by the model's contexts
    task expect_all_sent(string what);
      foreach (model.contexts[c])
        foreach (model.contexts[c].lines[j])
          if (model.contexts[c].lines[j].expectation == EXPECT_ISSUE && !model.contexts[c].lines[j].issued)
            fail($sformatf("context %0d never sent line %h of %s", model.contexts[c].number,
                           model.contexts[c].lines[j].line, what));
    endtask

    // Three-line shapes for the count of a context's first pair, each with two lines in one half of a group
    // of four or eight and one in the other
    localparam int COUNT_SHAPES = 3;
    localparam int COUNT_SHAPE_LINES[COUNT_SHAPES][3] = '{'{12, 13, 14}, '{12, 14, 15}, '{3, 4, 5}};

    // Each context in turn replays a stream of one or two records and then holds, so that its first pair
    // ends up with exactly three lines in one entry. The trigger's record alone in the last slot of a row
    // fills entry 0 with the shape. A trigger one slot earlier brings two lines of its own, which leave
    // first, and the shape in the next record fills entry 1. The context takes two of the three shape lines
    // in one cycle, so its count of buffered lines decides whether the pair drains with a line still in it.
    task count_shapes();
      for (int entry = 0; entry < 2; entry++) begin
        for (int shape = 0; shape < COUNT_SHAPES; shape++) begin
          line_t trigger[CONTEXT_STREAMS];

          set_state(STATE_RECORD);
          set_window(1);
          for (int i = 0; i < CONTEXT_STREAMS; i++) begin
            line_t region;
            line_t shape_region;
            int opening;
            bit [15:0] used;

            used = '0;
            foreach (COUNT_SHAPE_LINES[shape][k])
              used[COUNT_SHAPE_LINES[shape][k]] = 1;
            align_slot(7 - entry);
            row_target[int'(model.wp[10:3])] = 4000;
            region = fresh_line(0, ASID, 15);
            if (entry == 0) begin
              opening = 15;
              while (used[opening])
                opening--;
              trigger[i] = {region[45:4], 4'(opening)};
              record_miss(trigger[i], ASID, 0, 1);
              foreach (COUNT_SHAPE_LINES[shape][k])
                record_miss({region[45:4], 4'(COUNT_SHAPE_LINES[shape][k])}, ASID, 0, 1);
            end else begin
              trigger[i] = region;
              for (int k = 0; k < 3; k++)
                record_miss({region[45:4], 4'(k)}, ASID, 0, 1);
              shape_region = fresh_line(0, ASID, 15);
              foreach (COUNT_SHAPE_LINES[shape][k])
                record_miss({shape_region[45:4], 4'(COUNT_SHAPE_LINES[shape][k])}, ASID, 0, 1);
            end
            record_break(0, 2);
            expect_indexed(trigger[i], ASID, "count shape");
          end
          row_target.delete();

          set_state(STATE_REPLAY);
          watch_payloads();
          for (int i = 0; i < CONTEXT_STREAMS; i++)
            put(KIND_MISS, trigger[i], ASID, 0, 24);
          wait_quiet();
          if (model.active_contexts() != CONTEXT_STREAMS)
            fail($sformatf("bench: %0d of %0d count-shape streams active in the model", model.active_contexts(),
                           CONTEXT_STREAMS));

          // The held streams are stopped before the model's issue-age limit, so a missing last line is
          // looked for here.
          expect_all_sent($sformatf("count shape %0d in entry %0d", shape, entry));
          end_payload_watch();
        end
      end
      check_counters();
      set_state(STATE_RECORD);
    endtask

    task test_contexts();
      int slot[CONTEXT_STREAMS];
      int window[CONTEXT_STREAMS];
      int first_row[CONTEXT_STREAMS];
      int rows[CONTEXT_STREAMS];
      line_t trigger[CONTEXT_STREAMS];
      longint thresholds[int];
      longint last_threshold;

      power_up();
      set_state(STATE_RECORD);

      // Streams of mixed footprints from every starting slot. Row counts are drawn apart, so that a
      // count read from the wrong row moves a threshold.
      for (int i = 0; i < CONTEXT_STREAMS; i++) begin
        line_t misses[$];
        slot[i] = i % ROW_SLOTS;
        window[i] = 1 + i % 3;
        rows[i] = window[i] + 9;
        align_slot(slot[i]);
        first_row[i] = int'(model.wp[10:3]);
        for (int j = 0; j <= rows[i]; j++)
          row_target[(first_row[i] + j) % HISTORY_ROWS] = $urandom_range(1, 60);
        add_shaped(misses);
        trigger[i] = misses[0];
        for (int r = 1; r < rows[i] * ROW_SLOTS; r++)
          add_shaped(misses);
        record_program(misses, ASID, 0, 1);
        record_break(0, 4);
        expect_indexed(trigger[i], ASID, "paced stream");
      end
      row_target.delete();

      // Thresholds from the recorded counts, stream i's row window + n under the key 8i + n
      for (int i = 0; i < CONTEXT_STREAMS; i++) begin
        for (int k = window[i]; k <= window[i] + 7; k++) begin
          longint row_counts[$];
          for (int j = 0; j <= k - window[i]; j++)
            row_counts.push_back(model.window_count[(first_row[i] + j) % HISTORY_ROWS]);
          thresholds[8 * i + k - window[i]] = pacing_threshold(row_counts, slot[i], k, window[i]);
        end
      end

      // One trigger per stream with no demand between them, so every context starts its count together
      set_state(STATE_REPLAY);
      watch_payloads();
      pacing_demand = 0;
      row_first_demand.delete();
      pacing_watch = 1;
      for (int i = 0; i < CONTEXT_STREAMS; i++) begin
        if (int'(registers.window) != window[i])
          set_window(window[i]);
        put(KIND_MISS, trigger[i], ASID, 0, 24);
      end
      wait_quiet();
      if (model.active_contexts() != CONTEXT_STREAMS)
        fail($sformatf("bench: %0d of %0d paced streams active in the model", model.active_contexts(), CONTEXT_STREAMS));

      // Demand in steps that land on every threshold of every stream
      last_threshold = 0;
      foreach (thresholds[key])
        if (thresholds[key] > last_threshold)
          last_threshold = thresholds[key];
      while (pacing_demand <= last_threshold + 4) begin
        longint next;
        longint step;
        next = last_threshold + 5;
        foreach (thresholds[key])
          if (thresholds[key] > pacing_demand && thresholds[key] < next)
            next = thresholds[key];
        step = next - pacing_demand;
        if (step > 15)
          step = 15;
        put(KIND_COUNT, '0, ASID, int'(step), 40);
      end
      wait_quiet();
      pacing_watch = 0;

      // Rows released at the trigger, one row per threshold, and nothing after the eighth release
      for (int i = 0; i < CONTEXT_STREAMS; i++) begin
        for (int k = 0; k < rows[i]; k++) begin
          int row;
          row = (first_row[i] + k) % HISTORY_ROWS;
          if (k < window[i]) begin
            if (!row_first_demand.exists(row)) begin
              if (k > 0 || slot[i] < ROW_SLOTS - 1)
                fail($sformatf("stream %0d: row %0d, released at the trigger, sent nothing", i, row));
            end else if (row_first_demand[row] != 0) begin
              fail($sformatf("stream %0d: row %0d, released at the trigger, first sent at demand %0d",
                             i, row, row_first_demand[row]));
            end
          end else if (k < window[i] + 7) begin
            longint expected;
            expected = thresholds[8 * i + k - window[i]];
            if (!row_first_demand.exists(row))
              fail($sformatf("stream %0d: row %0d never sent, threshold %0d", i, row, expected));
            else if (row_first_demand[row] != expected)
              fail($sformatf("stream %0d: row %0d first sent at demand %0d, threshold %0d",
                             i, row, row_first_demand[row], expected));
          end else if (k > window[i] + 7 && row_first_demand.exists(row)) begin
            fail($sformatf("stream %0d: row %0d sent after the stream had eight unconfirmed rows", i, row));
          end
        end
      end
      if (model.active_contexts() != 0)
        fail("bench: paced streams still active in the model");
      end_payload_watch();
      check_counters();

      // Every context waits at the write pointer for a row that is not yet released, and recording
      // goes on past it. Each stream's first row counts more demand than all later streams send, so
      // no row is released until the last step, which releases them all. A burst first takes the write
      // pointer into the history's second lap, so that the limit rows carry the lap bit.
      if (model.wp < pointer_t'(HISTORY_SLOTS))
        burst(HISTORY_SLOTS - int'(model.wp));
      set_window(1);
      watch_payloads();
      dense_burst();
      for (int i = 0; i < CONTEXT_STREAMS; i++) begin
        line_t misses[$];
        align_slot(0);
        row_target[int'(model.wp[10:3])] = 1 << (CONTEXT_STREAMS - 1 - i);
        for (int r = 0; r < ROW_SLOTS + OPEN_REGIONS - 1; r++)
          misses.push_back(fresh_line());
        record_program(misses, ASID, 0, 1);
        expect_indexed(misses[0], ASID, "waiting stream");
        // The trigger's own miss closes the region that writes the last record of the row
        record_miss(misses[0], ASID, 0, 40);
        if (model.active_contexts() != i + 1 || model.wp[2:0] != 3'd0)
          fail("bench: waiting stream did not start with the write pointer at its next row");
        if (i < CONTEXT_STREAMS - 1)
          dense_burst();
      end
      record_break(0, 40);
      row_target.delete();
      put(KIND_COUNT, '0, ASID, 1, 40);
      wait_quiet();
      if (model.active_contexts() != 0)
        fail("bench: waiting streams still active in the model");

      // The shapes below free the contexts well inside the issue-age limit of the released rows' lines,
      // so a context that gave up at the write pointer is only seen by looking here.
      expect_all_sent("a waiting stream's released row");
      end_payload_watch();
      check_counters();

      count_shapes();
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // streams: triggers, contexts, BREAK and stream-break records
    //--------------------------------------------------------------------------

    task test_streams();
      line_t waiting[$];
      line_t misses[$];
      line_t trigger;
      line_t stream_a[$];
      line_t stream_b[$];
      longint triggers_before;
      int contexts;

      power_up();
      set_state(STATE_RECORD);

      // Waiting streams: the trigger alone in the last slot of its row, so that a context
      // holds no line and waits for the next row, which starts with stream-break records.
      set_window(1);
      for (int i = 0; i <= MAX_CONTEXTS; i++) begin
        align_slot(7);
        row_target[int'(model.wp[10:3])] = 16;
        trigger = fresh_line();
        record_miss(trigger, ASID, 0, 2);
        record_break(0, 2);
        expect_indexed(trigger, ASID, "waiting stream");
        waiting.push_back(trigger);
      end
      row_target.delete();

      // Context count: every trigger past the last context is dropped
      set_state(STATE_REPLAY);
      model.context_limit = MAX_CONTEXTS;
      foreach (waiting[i])
        put(KIND_MISS, waiting[i], ASID, 0, 12);
      wait_quiet();
      take_snapshot();
      contexts = int'(counters[COUNTER_TRIGGERS]);
      note($sformatf("streams: %0d contexts", contexts));
      if (contexts < MIN_CONTEXTS || contexts > MAX_CONTEXTS)
        fail($sformatf("%0d contexts started, outside 12 to 20", contexts));
      if (int'(counters[COUNTER_TRIGGERS_DROPPED]) != waiting.size() - contexts)
        fail($sformatf("TRIGGERS_DROPPED %0d with %0d triggers and %0d started",
                       counters[COUNTER_TRIGGERS_DROPPED], waiting.size(), contexts));
      if (contexts >= MIN_CONTEXTS && contexts <= MAX_CONTEXTS)
        model.limit_contexts(contexts);

      // A dropped trigger in every cycle takes TRIGGERS_DROPPED past bit 14. The misses stay in one open
      // region, so they write no record and each one is looked up.
      for (int i = 0; i < 1 << 14; i++)
        send_miss(waiting[waiting.size() - 1], ASID, 0, 0);
      wait_fetch_idle();
      take_snapshot();
      if (counters[COUNTER_TRIGGERS_DROPPED] != 32'(model.triggers_dropped))
        fail($sformatf("TRIGGERS_DROPPED %0d after a dropped trigger in each of %0d cycles, model %0d",
                       counters[COUNTER_TRIGGERS_DROPPED], 1 << 14, model.triggers_dropped));

      // Demand releases the next row, its stream-break record ends every stream, and the contexts come free
      put(KIND_COUNT, '0, ASID, 2, 24);
      if (model.active_contexts() != 0)
        fail("bench: waiting streams still active in the model");
      put(KIND_MISS, waiting[waiting.size() - 1], ASID, 0, 24);
      wait_quiet();
      check_counters();

      // Two triggers for one stream, then an abandoned stream freed after eight unconfirmed rows
      set_state(STATE_RECORD);
      set_window(2);
      align_slot(0);
      add_stream(stream_a, 12 * ROW_SLOTS, 0);
      record_program(stream_a, ASID, 3, 2);
      record_break(0, 4);
      expect_indexed(stream_a[0], ASID, "stream A");
      set_state(STATE_REPLAY);
      triggers_before = model.triggers;
      put(KIND_MISS, stream_a[0], ASID, 0, 24);
      put(KIND_MISS, stream_a[0], ASID, 0, 24);
      put(KIND_MISS, stream_a[ROW_SLOTS], ASID, 0, 24);
      if (model.triggers != triggers_before + 1)
        fail("bench: stream A repeated hits started more than one context in the model");
      for (int i = 0; i < 120; i++)
        put(KIND_COUNT, '0, ASID, 6, 10);
      put(KIND_MISS, stream_a[0], ASID, 0, 24);
      if (model.triggers != triggers_before + 2)
        fail("bench: stream A was not freed in the model");
      wait_quiet();
      check_counters();

      // One context for a long replayed stream
      set_state(STATE_RECORD);
      align_slot(0);
      add_stream(stream_b, 14 * ROW_SLOTS, 1);
      record_program(stream_b, ASID, 4, 3);
      record_break(0, 4);
      expect_indexed(stream_b[0], ASID, "stream B");
      set_state(STATE_REPLAY);
      wait_quiet();
      take_snapshot();
      triggers_before = counters[COUNTER_TRIGGERS];
      record_program(stream_b, ASID, 4, 3);
      record_break(0, 4);
      wait_quiet();
      check_counters();
      if (counters[COUNTER_TRIGGERS] != 32'(triggers_before + 1))
        fail($sformatf("replaying stream B started %0d contexts, expected one", counters[COUNTER_TRIGGERS] - triggers_before));

      // Trigger with four regions open: the index holds the trigger's own slot
      begin
        line_t lead[$];
        line_t tail[$];
        line_t second;
        set_state(STATE_RECORD);
        align_slot(0);
        while (model.wp[2:0] != 3'd4)
          record_break(0, 1);
        for (int i = 0; i < 4; i++)
          lead.push_back(fresh_line());
        trigger = fresh_line(3);
        second = {trigger[45:4], 4'd9};
        foreach (lead[i])
          record_miss(lead[i], ASID, 1, 3);
        record_miss(trigger, ASID, 1, 3);
        record_miss(second, ASID, 1, 3);
        add_stream(tail, 10, 1);
        record_program(tail, ASID, 1, 3);
        record_break(0, 4);
        expect_indexed(trigger, ASID, "four-open trigger");
        set_state(STATE_REPLAY);
        while (model.wp[2:0] != 3'd4)
          record_break(0, 2);
        for (int i = 0; i < 4; i++)
          record_miss(fresh_line(), ASID, 1, 12);
        if (model.open_count != 4)
          fail("bench: four regions are not open before the trigger");
        wait_quiet();
        timed_trigger(trigger, ASID, 40);
        wait_quiet();
        if (latency_result < 0 || latency_result > 8)
          fail($sformatf("trigger with four regions open: first prefetch after %0d edges", latency_result));
        if (first_prefetch_line != second)
          fail($sformatf("trigger with four regions open: first prefetch %h, expected %h from the trigger's record",
                         first_prefetch_line, second));
        record_break(0, 8);
      end

      // The full ASID qualifies a hit
      begin
        line_t stream_c[$];
        asid_t other;
        other = ASID ^ 12'h500;
        set_state(STATE_RECORD);
        align_slot(0);
        add_stream(stream_c, 12, 2);
        record_program(stream_c, ASID, 2, 3);
        record_break(0, 4);
        set_state(STATE_REPLAY);
        triggers_before = model.triggers;
        put(KIND_MISS, stream_c[0], other, 0, 24);
        if (model.triggers != triggers_before)
          fail("bench: a hit under another ASID started a context in the model");
        record_break(0, 8);
        put(KIND_MISS, stream_c[0], ASID, 0, 24);
        record_break(0, 8);
      end

      // A line repeated within a stream reaches the L2 once, and the stream ends at its stream-break record
      begin
        line_t stream_d[$];
        line_t repeated;
        set_state(STATE_RECORD);
        align_slot(0);
        repeated = fresh_line(1, ASID, 2);
        add_record(stream_d, repeated, 1);
        for (int i = 0; i < 4; i++)
          add_record(stream_d, fresh_line(), 0);
        add_record(stream_d, {repeated[45:4], 4'd2}, 1);
        for (int i = 0; i < 6; i++)
          add_record(stream_d, fresh_line(-1, ASID, 1), 1);
        record_program(stream_d, ASID, 2, 3);
        record_break(0, 4);
        for (int i = 0; i < 8; i++)
          record_miss(fresh_line(), ASID, 2, 3);
        record_break(0, 4);
        set_state(STATE_REPLAY);
        put(KIND_MISS, stream_d[0], ASID, 0, 40);
        record_break(0, 8);
      end

      // Two contexts walk one program, started one to three cycles apart, so each of its lines reaches
      // the filter twice, in one cycle or in consecutive ones, and must reach the L2 once. The later
      // trigger's record sits in the slot before the earlier one's, in the row before, so its hit is not
      // covered and both contexts read the same records with the same row and first bit. The later
      // context also sends the earlier trigger line.
      begin
        line_t lead[3];
        line_t follow[3];
        line_t expected[3][$];
        set_state(STATE_RECORD);
        set_window(4);
        for (int pair = 0; pair < 3; pair++) begin
          line_t misses[$];
          align_slot(7);
          follow[pair] = fresh_line();
          lead[pair] = fresh_line(-1, ASID, pair % 2);
          add_record(misses, lead[pair], pair % 2);
          add_stream(misses, 9, 2);
          record_miss(follow[pair], ASID, 1, 3);
          record_program(misses, ASID, 1, 3);
          record_break(0, 4);
          expect_indexed(follow[pair], ASID, "later shared trigger");
          expect_indexed(lead[pair], ASID, "earlier shared trigger");
          expected[pair] = misses;
        end

        set_state(STATE_REPLAY);
        for (int pair = 0; pair < 3; pair++) begin
          line_sends.delete();
          sends_watch = 1;
          send_miss(lead[pair], ASID, 0, pair);
          send_miss(follow[pair], ASID, 0, 40);
          record_break(0, 8);
          wait_quiet();
          sends_watch = 0;
          foreach (expected[pair][i]) begin
            line_t line;
            line = expected[pair][i];
            if (!line_sends.exists(line))
              fail($sformatf("shared program %0d: line %h never reached the L2", pair, line));
            else if (line_sends[line] != 1)
              fail($sformatf("shared program %0d: line %h reached the L2 %0d times", pair, line, line_sends[line]));
          end
        end
        set_window(2);
      end

      // A stream-break record right behind the trigger's pair ends the stream, and the footprints after it
      // in the released rows never reach the L2. Each context in turn replays such a stream while the
      // contexts below it are held, since a trigger takes the lowest free context. The break is the first
      // record of the next pair, and the read port that carries it depends on the parity of the trigger's
      // edge and the context's own number, so each context runs the case from an even and an odd edge.
      begin
        line_t ahead[][2][$];
        line_t behind[][2][$];
        line_t decoy_start[];
        line_t false_line;
        longint sent_before;
        set_state(STATE_RECORD);
        held_triggers.delete();
        for (int i = 0; i < contexts - 1; i++)
          hold_context();
        row_target.delete();
        ahead = new[contexts];
        behind = new[contexts];
        decoy_start = new[contexts];
        for (int c = 0; c < contexts; c++) begin
          line_t decoy[$];
          for (int parity = 0; parity < 2; parity++) begin
            align_slot(0);
            add_record(ahead[c][parity], fresh_line(-1, ASID, 1), 1);
            add_record(ahead[c][parity], fresh_line(-1, ASID, 2), 2);
            record_program(ahead[c][parity], ASID, 1, 2);
            record_break(0, 4);
            add_stream(behind[c][parity], 3, 2);
            record_program(behind[c][parity], ASID, 1, 2);
            record_break(0, 4);
            expect_indexed(ahead[c][parity][0], ASID, "early-break stream");
          end
          align_slot(0);
          add_stream(decoy, 4, 1);
          record_program(decoy, ASID, 1, 2);
          record_break(0, 4);
          expect_indexed(decoy[0], ASID, "decoy stream");
          decoy_start[c] = decoy[0];
        end

        set_state(STATE_REPLAY);
        for (int c = 0; c < contexts; c++) begin
          if (c > 0) begin
            set_window(1);
            put(KIND_MISS, held_triggers[c - 1], ASID, 0, 12);
            set_window(2);
          end
          if (model.active_contexts() != c)
            fail($sformatf("bench: %0d held contexts in the model, expected %0d", model.active_contexts(), c));
          for (int parity = 0; parity < 2; parity++) begin
            line_sends.delete();
            sends_watch = 1;

            // The edge count is read a quarter period after the edge, once the driver has counted it.
            do begin
              @(posedge core_clk);
              #(core_period_ns * 0.25);
            end while ((edges_since_release() + 1) % 2 != parity);
            put(KIND_MISS, ahead[c][parity][0], ASID, 0, 40);
            if ((last_take_edge - release_edge) % 2 != longint'(parity))
              fail($sformatf("bench: early-break trigger taken at edge %0d, expected parity %0d",
                             last_take_edge - release_edge, parity));
            wait_quiet();
            sends_watch = 0;

            // Every line ahead of the break once, none behind it
            for (int i = 1; i < ahead[c][parity].size(); i++) begin
              line_t line;
              line = ahead[c][parity][i];
              if (!line_sends.exists(line) || line_sends[line] != 1)
                fail($sformatf("early break in context %0d, parity %0d: line %h ahead of the break sent %0d times",
                               c, parity, line, line_sends.exists(line) ? line_sends[line] : 0));
            end
            foreach (behind[c][parity][i])
              if (line_sends.exists(behind[c][parity][i]))
                fail($sformatf("early break in context %0d, parity %0d: line %h behind the break reached the L2",
                               c, parity, behind[c][parity][i]));
            record_break(0, 8);
          end

          // A false hit on the decoy's index entry (same set and tag fold) fails the first-record check,
          // which frees the context before it offers a line
          false_line = decoy_start[c] ^ (46'd1 << 16) ^ (46'd1 << 23);
          sent_before = prefetches_seen;
          put(KIND_MISS, false_line, ASID, 0, 40);
          record_break(0, 8);
          wait_quiet();
          if (prefetches_seen != sent_before)
            fail($sformatf("false hit in context %0d: %0d lines reached the L2", c, prefetches_seen - sent_before));
          if (model.contexts[model.contexts.size() - 1].outcome != "cancelled")
            fail($sformatf("bench: the false hit in context %0d ends as %s in the model", c,
                           model.contexts[model.contexts.size() - 1].outcome));
        end

        // Held contexts freed
        set_state(STATE_RECORD);
        set_state(STATE_REPLAY);
      end

      // BREAK with every number of open regions
      for (int open = 0; open <= OPEN_REGIONS; open++) begin
        for (int i = 0; i < open; i++)
          record_miss(fresh_line(), ASID, 1, 2);
        if (model.open_count != open)
          fail("bench: open region count");
        record_break(1, 10);
      end

      // A region closed by a BREAK opens again when missed, with one to three regions open ahead of
      // it. The regions closed in each pass add up to one more than a multiple of four, so the four
      // passes of a case start the queue of open regions at each of its positions.
      set_state(STATE_RECORD);
      for (int ahead = 1; ahead < OPEN_REGIONS; ahead++) begin
        for (int again = 0; again < OPEN_REGIONS; again++) begin
          for (int pass = 0; pass < OPEN_REGIONS; pass++) begin
            line_t closed[$];
            for (int i = 0; i < OPEN_REGIONS - ahead; i++)
              record_miss(fresh_line(), ASID, 1, 2);
            record_break(1, 6);
            for (int i = 0; i < OPEN_REGIONS; i++) begin
              closed.push_back(fresh_line());
              record_miss(closed[i], ASID, 1, 2);
            end
            record_break(1, 6);
            for (int i = 0; i < ahead; i++)
              record_miss(fresh_line(), ASID, 1, 2);
            record_miss({closed[again][45:4], closed[again][3:0] + 4'd1}, ASID, 1, 2);
            if (model.open_count != ahead + 1)
              fail("bench: the closed region was not opened again in the model");
            record_break(1, 6);
          end
        end
      end

      wait_quiet();
      check_counters();
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // states: state changes under traffic, and the flush
    //--------------------------------------------------------------------------

    // Zero-count chains of the paused case, ten rows apart, which is more than the nine rows that one releases
    localparam int PAUSED_CHAINS = 3;
    localparam int CHAIN_SPACING = 10;

    // A row of full footprints, one record per slot
    task dense_row(ref line_t dense[$]);
      align_slot(0);
      for (int r = 0; r < ROW_SLOTS; r++) begin
        line_t opening;
        opening = fresh_line(0);
        for (int offset = 0; offset < 16; offset++)
          dense.push_back({opening[45:4], 4'(offset)});
      end
      record_program(dense, ASID, 0, 1);
      record_break(0, 4);
      expect_indexed(dense[0], ASID, "dense stream");
    endtask

    task test_states();
      line_t stream_s[$];
      line_t stream_t[$];
      longint records_before;
      logic [31:0] data;

      power_up();
      set_state(STATE_RECORD);
      align_slot(0);
      add_stream(stream_s, 10 * ROW_SLOTS, 2);
      record_program(stream_s, ASID, 2, 2);
      record_break(0, 4);
      align_slot(0);
      add_stream(stream_t, 10 * ROW_SLOTS, 2);
      record_program(stream_t, ASID, 2, 2);
      record_break(0, 4);
      set_window(6);
      set_state(STATE_REPLAY);

      // PAUSE with lines still queued behind a slow L2
      l2_latency = 14;
      put(KIND_MISS, stream_s[0], ASID, 0, 0);
      core_cycles(24);
      set_state(STATE_PAUSE);
      records_before = model.records;
      put(KIND_MISS, stream_t[0], ASID, 3, 4);
      for (int i = 0; i < 6; i++)
        put(KIND_MISS, fresh_line(), ASID, 5, 2);
      put(KIND_BREAK, '0, ASID, 4, 4);
      for (int i = 0; i < 6; i++)
        put(KIND_COUNT, '0, ASID, 15, 2);
      core_cycles(120);
      if (model.records != records_before)
        fail("bench: the model recorded in PAUSE");
      set_state(STATE_REPLAY);
      wait_quiet();
      l2_latency = 2;

      // Demand in REPLAY releases more rows
      for (int i = 0; i < 12; i++)
        put(KIND_COUNT, '0, ASID, 8, 10);
      wait_quiet();

      // REPLAY to RECORD with lines in flight: contexts freed, queue drained
      put(KIND_MISS, stream_t[0], ASID, 0, 0);
      core_cycles(12);
      set_state(STATE_RECORD);
      for (int i = 0; i < 20; i++)
        put(KIND_COUNT, '0, ASID, 10, 6);
      wait_quiet();

      // RECORD to IDLE drops the open regions, and IDLE ignores every transfer
      for (int i = 0; i < 3; i++)
        record_miss(fresh_line(), ASID, 1, 4);
      set_state(STATE_IDLE);
      records_before = model.records;
      put(KIND_MISS, fresh_line(), ASID, 2, 2);
      put(KIND_BREAK, '0, ASID, 2, 6);
      put(KIND_COUNT, '0, ASID, 2, 2);
      put(KIND_MISS, stream_s[0], ASID, 2, 4);
      set_state(STATE_RECORD);
      for (int i = 0; i < 6; i++)
        record_miss(fresh_line(), ASID, 1, 4);
      record_break(0, 8);
      wait_quiet();
      check_counters();

      // IDLE then REPLAY written back to back during a handshake: the flush still frees the context
      set_window(2);
      set_state(STATE_REPLAY);
      put(KIND_MISS, stream_s[0], ASID, 0, 20);
      record_break(0, 8);
      wait_quiet();
      issue_held = 1;
      ahb_write(REG_WINDOW_SIZE, 32'd3);
      ahb_write(REG_CONTROL, 32'(STATE_IDLE));
      ahb_write(REG_CONTROL, 32'(STATE_REPLAY));
      ahb_read(REG_CONTROL, data);
      if (data != 32'(STATE_REPLAY))
        fail($sformatf("CONTROL read %h right after writing REPLAY", data));
      wait_config_done();
      wait_live(STATE_REPLAY);
      model.configure(STATE_REPLAY, 3, registers.bound_low, registers.bound_high, 1);
      issue_held = 0;
      for (int i = 0; i < 30; i++)
        put(KIND_COUNT, '0, ASID, 8, 6);
      put(KIND_MISS, stream_s[0], ASID, 0, 20);
      record_break(0, 8);
      wait_quiet();
      check_counters();

      // The same writes while a row of full footprints is sent, so that the flush finds the context with lines
      // buffered and the queue taking them
      set_state(STATE_RECORD);
      begin
        line_t dense[$];
        longint sent_before;
        dense_row(dense);
        set_state(STATE_REPLAY);
        sent_before = prefetches_seen;
        put(KIND_MISS, dense[0], ASID, 0, 0);
        wait (prefetches_seen > sent_before + 8);
        issue_held = 1;
        ahb_write(REG_WINDOW_SIZE, 32'd3);
        ahb_write(REG_CONTROL, 32'(STATE_IDLE));
        ahb_write(REG_CONTROL, 32'(STATE_REPLAY));
        wait_config_done();
        wait_live(STATE_REPLAY);
        model.configure(STATE_REPLAY, 3, registers.bound_low, registers.bound_high, 1);
        issue_held = 0;
        wait_quiet();
        note($sformatf("states: %0d of the dense row's %0d lines sent around the flush", prefetches_seen - sent_before,
                       dense.size() - 1));
        if (prefetches_seen - sent_before >= dense.size() - 1)
          fail("bench: the whole dense row was sent, so the flush came after it");
      end
      check_counters();

      // PAUSE while contexts release rows of zero count, each as soon as its count comes back from the window
      // table. The PAUSE arrives with count reads in flight, and the rows that they release must wait for REPLAY.
      // The triggers go latest first, so that no span covers a later one.
      set_state(STATE_RECORD);
      set_window(1);
      begin
        line_t chain[$];
        align_slot(ROW_SLOTS - 1);
        for (int i = 0; i <= PAUSED_CHAINS * CHAIN_SPACING * ROW_SLOTS; i++)
          chain.push_back(fresh_line());
        record_program(chain, ASID, 0, 2);
        record_break(0, 4);
        set_state(STATE_REPLAY);
        for (int c = PAUSED_CHAINS - 1; c >= 0; c--) begin
          expect_indexed(chain[1 + c * CHAIN_SPACING * ROW_SLOTS], ASID, "zero-count chain");
          put(KIND_MISS, chain[1 + c * CHAIN_SPACING * ROW_SLOTS], ASID, 0, 0);
        end
        set_state(STATE_PAUSE);
        core_cycles(40);
        set_state(STATE_REPLAY);
        wait_quiet();
      end
      check_counters();

      // PAUSE written right behind a WINDOW_SIZE write while both ports send, with STATUS read in every AHB
      // cycle after it. CONFIG_BUSY clears only once the core holds the PAUSE, so no request may follow the
      // read that shows it clear.
      set_state(STATE_RECORD);
      begin
        line_t dense[$];
        logic [31:0] status;
        longint sent_before;
        int reads;
        dense_row(dense);
        set_state(STATE_REPLAY);
        sent_before = prefetches_seen;
        put(KIND_MISS, dense[0], ASID, 0, 0);
        wait (prefetches_seen > sent_before + 8);

        issue_held = 1;
        @(negedge ahb_hclk);
        ahb_busy = 1;
        ahb_drive_raw(1, HTRANS_NONSEQ, 1, REG_WINDOW_SIZE, HSIZE_WORD);
        @(negedge ahb_hclk);
        ahb_hwdata = 32'd4;
        ahb_drive_raw(1, HTRANS_NONSEQ, 1, REG_CONTROL, HSIZE_WORD);
        @(negedge ahb_hclk);
        ahb_hwdata = 32'(STATE_PAUSE);
        ahb_drive_raw(1, HTRANS_NONSEQ, 0, REG_STATUS, HSIZE_WORD);
        reads = 0;
        do begin
          @(negedge ahb_hclk);
          ahb_hwdata = $urandom;
          ahb_drive_raw(1, HTRANS_NONSEQ, 0, REG_STATUS, HSIZE_WORD);
          #0.001;
          status = ahb_hrdata;
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail("pipelined STATUS read not answered with a zero-wait OKAY");
          reads++;
        end while (status[STATUS_CONFIG_BUSY] && reads < 200);
        pause_expected = 1;
        note($sformatf("states: CONFIG_BUSY clear in the STATUS read %0d AHB cycles after the PAUSE write", reads));
        if (status[STATUS_CONFIG_BUSY])
          fail("CONFIG_BUSY never cleared after the PAUSE write");
        @(negedge ahb_hclk);
        ahb_drive_idle();
        @(posedge ahb_hclk);
        ahb_busy = 0;
        registers.write(REG_WINDOW_SIZE, 32'd4);
        registers.write(REG_CONTROL, 32'(STATE_PAUSE));
        config_written();
        wait_live(STATE_PAUSE);
        model.configure(STATE_PAUSE, 4, registers.bound_low, registers.bound_high, 0);
        core_cycles(40);
        set_state(STATE_REPLAY);
        wait_quiet();
      end
      check_counters();
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // wrap: catching up with recording, stale and false index hits
    //--------------------------------------------------------------------------

    task test_wrap();
      line_t loop_program[$];
      line_t decoy[$];
      line_t stream_s[$];
      line_t false_line;
      pointer_t first_pointer;
      pointer_t second_pointer;
      pointer_t pointer;
      longint lap_start;

      power_up();
      set_state(STATE_RECORD);
      for (int set = 8'h10; set < 8'h18; set++)
        set_reserved[set] = 1;

      // Real records in every slot, then a core reset that leaves them behind the write pointer
      burst(2100);
      core_reset(4);
      after_core_reset();

      // A replay that reaches the write pointer while recording goes on
      set_window(4);
      align_slot(0);
      loop_program.push_back(line_in_set(8'h10));
      for (int i = 1; i < 6; i++)
        loop_program.push_back(fresh_line());
      record_program(loop_program, ASID, 1, 4);
      expect_indexed(loop_program[0], ASID, "loop");
      set_state(STATE_REPLAY);
      // Each pass gives every context time to read up to the write pointer, since a hit
      // while the last context still reads would confirm it instead of starting another.
      for (int pass = 0; pass < 6; pass++)
        record_program(loop_program, ASID, 1, 100);
      record_break(0, 8);
      wait_quiet();
      check_counters();

      // A false hit: same set and tag fold, different line
      set_state(STATE_RECORD);
      align_slot(0);
      decoy.push_back(line_in_set(8'h11));
      add_stream(decoy, 6, 1);
      record_program(decoy, ASID, 1, 3);
      record_break(0, 4);
      expect_indexed(decoy[0], ASID, "decoy");
      false_line = decoy[0] ^ (46'd1 << 16) ^ (46'd1 << 23);
      if (!model.lookup(false_line, ASID, pointer))
        fail("bench: the false line does not alias the decoy");
      set_state(STATE_REPLAY);
      put(KIND_MISS, false_line, ASID, 0, 30);
      record_break(0, 8);
      wait_quiet();
      begin
        replay_context last;
        last = model.contexts[model.contexts.size() - 1];
        if (last.outcome != "cancelled")
          fail($sformatf("bench: the false hit ends as %s in the model", last.outcome));
      end

      // A stream that recurs after more than a lap is indexed again and replayed on its third pass
      set_state(STATE_RECORD);
      align_slot(0);
      stream_s.push_back(line_in_set(8'h12));
      add_stream(stream_s, 3 * ROW_SLOTS, 1);
      record_program(stream_s, ASID, 2, 3);
      record_break(0, 4);
      void'(model.lookup(stream_s[0], ASID, first_pointer));
      burst(2900);
      set_state(STATE_REPLAY);
      align_slot(0);
      record_program(stream_s, ASID, 2, 3);
      record_break(0, 4);
      void'(model.lookup(stream_s[0], ASID, second_pointer));
      if (second_pointer == first_pointer)
        fail("bench: the second pass did not index the stream again");
      wait_quiet();
      set_state(STATE_RECORD);
      burst(1000);
      set_state(STATE_REPLAY);
      put(KIND_MISS, stream_s[0], ASID, 0, 30);
      for (int i = 0; i < 40; i++)
        put(KIND_COUNT, '0, ASID, 6, 8);
      record_break(0, 8);
      wait_quiet();
      begin
        replay_context last;
        last = model.contexts[model.contexts.size() - 1];
        if (last.trigger_pointer != second_pointer || last.lines.size() == 0)
          fail("bench: the third pass did not replay the second pass in the model");
      end
      check_counters();

      // A pointer the lap bit calls live although its slot was written twice since
      set_state(STATE_RECORD);
      lap_start = model.records;
      while (model.records - lap_start < 3400)
        burst(400);
      if (!pointer_live(model.wp, second_pointer))
        fail("bench: the aliased pointer is not live by the lap bit");
      set_state(STATE_REPLAY);
      put(KIND_MISS, stream_s[0], ASID, 0, 30);
      record_break(0, 8);
      wait_quiet();
      begin
        replay_context last;
        last = model.contexts[model.contexts.size() - 1];
        if (last.outcome != "cancelled")
          fail($sformatf("bench: the aliased hit ends as %s in the model", last.outcome));
      end
      check_counters();

      // Hits at the start of a stream whose span runs past the end of the pointer range, and in its
      // row after the wrap. Both are covered, so the stream holds one context.
      begin
        line_t stream_w[$];
        pointer_t start_pointer;
        pointer_t wrapped_pointer;
        longint triggers_before;
        int distance;
        set_state(STATE_RECORD);
        set_window(2);
        distance = int'(pointer_t'(12'hFF8 - model.wp));
        if (distance > 64)
          burst(distance - 48);
        for (int guard = 0; model.wp != 12'hFF8 && guard < 80; guard++)
          record_break(0, 1);
        stream_w.push_back(fresh_line());
        add_stream(stream_w, 3 * ROW_SLOTS - 1, 0);
        record_program(stream_w, ASID, 2, 3);
        record_break(0, 4);
        void'(model.lookup(stream_w[0], ASID, start_pointer));
        void'(model.lookup(stream_w[ROW_SLOTS], ASID, wrapped_pointer));
        if (start_pointer != 12'hFF8 || wrapped_pointer != 12'h000)
          fail($sformatf("bench: the wrapping stream is indexed at %h and %h", start_pointer, wrapped_pointer));
        set_state(STATE_REPLAY);
        triggers_before = model.triggers;
        put(KIND_MISS, stream_w[0], ASID, 0, 24);
        put(KIND_MISS, stream_w[0], ASID, 0, 24);
        put(KIND_MISS, stream_w[ROW_SLOTS], ASID, 0, 24);
        if (model.triggers != triggers_before + 1)
          fail("bench: the hits on the wrapping stream started more than one context in the model");
        for (int i = 0; i < 20; i++)
          put(KIND_COUNT, '0, ASID, 6, 10);
        record_break(0, 8);
        wait_quiet();
        check_counters();
      end
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // credits: credits at zero, credit errors, and a core reset with requests outstanding
    //--------------------------------------------------------------------------

    task record_streams(ref line_t heads[$], input int count, input int records, input int extra);
      for (int i = 0; i < count; i++) begin
        line_t misses[$];
        align_slot(0);
        add_stream(misses, records, extra);
        record_program(misses, ASID, 1, 1);
        record_break(0, 2);
        expect_indexed(misses[0], ASID, "stream");
        heads.push_back(misses[0]);
      end
    endtask

    task test_credits();
      line_t heads[$];

      power_up();
      set_state(STATE_RECORD);
      record_streams(heads, 4, 40, 3);
      set_window(15);
      set_state(STATE_REPLAY);

      // Credits at zero: each port stops after the queue depth
      l2_hold = '{1, 1};
      put(KIND_MISS, heads[0], ASID, 0, 0);
      core_cycles(150);
      for (int p = 0; p < 2; p++)
        if (requests_taken[p] != L2_QUEUE_DEPTH)
          fail($sformatf("port %0d sent %0d requests with no credit returned, expected %0d",
                         p, requests_taken[p], L2_QUEUE_DEPTH));

      // Port 1 alone has credits, then both
      l2_hold[1] = 0;
      core_cycles(80);
      if (requests_taken[0] != L2_QUEUE_DEPTH)
        fail("port 0 sent without a credit");
      l2_hold[0] = 0;
      wait_quiet();

      // A credit returned at the full depth sets CREDIT_ERROR, and the counter stays at the depth
      credit_inject[0] = 1;
      core_cycles(4);
      if (!credit_error_expected)
        fail("bench: the model took the credit returned at the full depth as owed");
      wait_status(32'h1 << STATUS_CREDIT_ERROR, 32'h1 << STATUS_CREDIT_ERROR, "CREDIT_ERROR");
      l2_hold[0] = 1;
      put(KIND_MISS, heads[1], ASID, 0, 0);
      core_cycles(150);
      if (l2_arrival[0].size() != L2_QUEUE_DEPTH)
        fail($sformatf("port 0 holds %0d requests after a credit error, expected %0d", l2_arrival[0].size(), L2_QUEUE_DEPTH));
      l2_hold[0] = 0;
      wait_quiet();

      // Core reset with both L2 queues full and a credit pulse during the reset
      l2_hold = '{1, 1};
      put(KIND_MISS, heads[2], ASID, 0, 0);
      core_cycles(120);
      fork
        core_reset(12);
        begin
          core_cycles(4);
          credit_inject[1] = 1;
        end
      join
      l2_hold = '{0, 0};
      after_core_reset();
      heads.delete();
      record_streams(heads, 4, 40, 3);
      l2_hold[1] = 1;
      put(KIND_MISS, heads[0], ASID, 0, 0);
      core_cycles(150);
      if (l2_arrival[1].size() != L2_QUEUE_DEPTH)
        fail($sformatf("port 1 holds %0d requests after the core reset, expected %0d", l2_arrival[1].size(), L2_QUEUE_DEPTH));
      l2_hold[1] = 0;
      wait_quiet();

      // Full rate after the reset. The later stream goes first, so that the second trigger
      // does not fall in the span of a context that may or may not have reached its
      // stream-break record.
      put(KIND_MISS, heads[2], ASID, 0, 0);
      put(KIND_MISS, heads[1], ASID, 0, 0);
      wait_quiet();
      check_counters();

      // An extra credit in the cycle of port 0's first request, with every credit home. That request still
      // takes a credit, so port 0 sends the depth and no more while the L2 returns nothing.
      begin
        longint taken_before;
        logic [31:0] status;

        if (l2_arrival[0].size() != 0 || model.credits[0] != L2_QUEUE_DEPTH || credit_error_expected)
          fail("bench: port 0 not idle with every credit home before the extra credit");
        taken_before = requests_taken[0];
        l2_hold[0] = 1;
        credit_on_send[0] = 1;
        put(KIND_MISS, heads[3], ASID, 0, 0);
        core_cycles(200);
        if (credit_on_send[0] || !credit_error_expected)
          fail("bench: no extra credit beside a request on port 0");
        if (requests_taken[0] - taken_before != longint'(L2_QUEUE_DEPTH))
          fail($sformatf("port 0 sent %0d requests after an extra credit in the cycle of its first, with no credit returned, expected %0d",
                         requests_taken[0] - taken_before, L2_QUEUE_DEPTH));
        ahb_read(REG_STATUS, status);
        if (!status[STATUS_CREDIT_ERROR])
          fail($sformatf("STATUS %h without CREDIT_ERROR after an extra credit beside a request", status));
        l2_hold[0] = 0;
        wait_quiet();
      end

      // One line queued, and a credit back on each port in the cycle that a new stream's first lines are kept
      // (edge 7 of the trigger path). The queue offers its one line alone and the kept lines wait behind it, so
      // the L2 takes the queued line on port 0 at edge 8, nothing on port 1, and the first kept line on port 1
      // at edge 9.
      begin
        line_t single[$];
        line_t dense[$];
        longint trigger_edge;
        line_t after_credit[$];

        set_state(STATE_RECORD);
        align_slot(0);
        add_record(single, fresh_line(-1, ASID, 1), 1);
        for (int r = 0; r < 4; r++)
          add_record(single, fresh_line(-1, ASID, 3), 3);
        record_program(single, ASID, 0, 1);
        record_break(0, 4);
        expect_indexed(single[0], ASID, "queued stream");
        align_slot(0);
        for (int r = 0; r < ROW_SLOTS; r++) begin
          line_t opening;
          opening = fresh_line(0);
          for (int offset = 0; offset < 16; offset++)
            dense.push_back({opening[45:4], 4'(offset)});
        end
        record_program(dense, ASID, 0, 1);
        record_break(0, 4);
        expect_indexed(dense[0], ASID, "dense stream");
        set_state(STATE_REPLAY);

        // Sixteen lines take every credit and the seventeenth stays queued
        l2_hold = '{1, 1};
        put(KIND_MISS, single[0], ASID, 0, 0);
        core_cycles(60);
        if (requests_taken[0] + requests_taken[1] != longint'(2 * L2_QUEUE_DEPTH) + credits_seen[0] + credits_seen[1] ||
            l2_arrival[0].size() != L2_QUEUE_DEPTH || l2_arrival[1].size() != L2_QUEUE_DEPTH)
          fail("bench: the queued stream did not take every credit");

        line_sent_edge.delete();
        line_sends.delete();
        sends_watch = 1;
        put(KIND_MISS, dense[0], ASID, 0, 0);
        trigger_edge = last_take_edge;
        while (core_edge < trigger_edge + 5)
          @(posedge core_clk);

        // One credit on each port, counted at edge 6
        l2_hold = '{0, 0};
        @(posedge core_clk);
        l2_hold = '{1, 1};
        core_cycles(8);
        sends_watch = 0;

        foreach (line_sent_edge[line])
          after_credit.push_back(line);
        after_credit.sort() with (line_sent_edge[item]);
        if (after_credit.size() != 2) begin
          fail($sformatf("%0d requests after one credit returned on each port, expected 2", after_credit.size()));
        end else begin
          if (after_credit[0] != single[single.size() - 1] || line_sent_edge[after_credit[0]] != trigger_edge + 8)
            fail($sformatf("line %h sent %0d edges after the trigger, expected the queued line %h at edge 8",
                           after_credit[0], line_sent_edge[after_credit[0]] - trigger_edge, single[single.size() - 1]));
          if (after_credit[1] != dense[1] || line_sent_edge[after_credit[1]] != trigger_edge + 9)
            fail($sformatf("line %h sent %0d edges after the trigger, expected the first kept line %h at edge 9",
                           after_credit[1], line_sent_edge[after_credit[1]] - trigger_edge, dense[1]));
        end
        l2_hold = '{0, 0};
        wait_quiet();
      end
      check_counters();

      // An extra credit in the cycle of port 1's first request. A core reset first clears the CREDIT_ERROR left by
      // the port 0 case, which would hide this one. Port 0 is held as well, so that the lines past its depth go to
      // port 1.
      core_reset(8);
      after_core_reset();
      heads.delete();
      record_streams(heads, 1, 40, 3);
      begin
        longint taken_before;
        logic [31:0] status;

        if (l2_arrival[1].size() != 0 || model.credits[1] != L2_QUEUE_DEPTH || credit_error_expected)
          fail("bench: port 1 not idle with every credit home before the extra credit");
        taken_before = requests_taken[1];
        l2_hold = '{1, 1};
        credit_on_send[1] = 1;
        put(KIND_MISS, heads[0], ASID, 0, 0);
        core_cycles(200);
        if (credit_on_send[1] || !credit_error_expected)
          fail("bench: no extra credit beside a request on port 1");
        if (requests_taken[1] - taken_before != longint'(L2_QUEUE_DEPTH))
          fail($sformatf("port 1 sent %0d requests after an extra credit in the cycle of its first, with no credit returned, expected %0d",
                         requests_taken[1] - taken_before, L2_QUEUE_DEPTH));
        ahb_read(REG_STATUS, status);
        if (!status[STATUS_CREDIT_ERROR])
          fail($sformatf("STATUS %h without CREDIT_ERROR after an extra credit beside a request on port 1", status));
        l2_hold = '{0, 0};
        wait_quiet();
      end
      check_counters();
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // bounds: a bound written one word at a time, edge lines, bounds lowered in mid-replay
    //--------------------------------------------------------------------------

    task test_bounds();
      line_t low_edge;
      line_t high_edge;
      line_t middle;
      line_t misses[$];
      line_t stream_m[$];
      line_t low_corner;
      line_t high_corner;

      power_up();
      set_state(STATE_RECORD);
      region_top = 14'h02AB;
      low_edge = {14'h02AB, 28'h2000_000, 4'd5};
      high_edge = {14'h02AB, 28'hC000_000, 4'd10};
      middle = {14'h02AB, 28'h7000_000, 4'd3};

      // Recorded with full bounds: regions straddling both edges and lines around them
      align_slot(0);
      add_record(misses, middle, 2);
      add_record(misses, {low_edge[45:4], 4'd0}, 15);
      add_record(misses, {high_edge[45:4], 4'd0}, 15);
      add_record(misses, low_edge - 46'd16, 0);
      add_record(misses, high_edge + 46'd16, 0);
      add_stream(misses, 20, 2);
      record_program(misses, ASID, 2, 3);
      record_break(0, 4);
      expect_indexed(middle, ASID, "bounds stream");

      // One word at a time: nothing changes until the HI word
      ahb_write(REG_BOUND_LOW_LO, low_edge[31:0]);
      ahb_write(REG_BOUND_HIGH_LO, high_edge[31:0]);
      core_cycles(40);
      for (int offset = REG_BOUND_LOW_LO; offset <= REG_BOUND_HIGH_HI; offset += 4)
        ahb_check(6'(offset), " after a LO word alone");
      low_corner = {14'h0000, low_edge[31:0] - 32'h100};
      high_corner = {14'h3FFF, high_edge[31:0] + 32'h100};
      record_miss(low_corner, ASID, 1, 6);
      record_miss(high_corner, ASID, 1, 6);
      record_break(0, 6);
      ahb_write(REG_BOUND_LOW_HI, {18'd0, low_edge[45:32]});
      ahb_write(REG_BOUND_HIGH_HI, {18'd0, high_edge[45:32]});
      wait_config_done();
      model.configure(model.state, int'(registers.window), registers.bound_low, registers.bound_high, 0);
      for (int offset = REG_BOUND_LOW_LO; offset <= REG_BOUND_HIGH_HI; offset += 4)
        ahb_check(6'(offset), " after the HI word");

      // Misses on the edge lines and one line beyond each: the outer two are only counted
      record_miss(low_edge - 46'd1, ASID, 3, 6);
      record_miss(low_edge, ASID, 3, 6);
      record_miss(high_edge, ASID, 3, 6);
      record_miss(high_edge + 46'd1, ASID, 3, 6);
      record_miss(low_corner, ASID, 3, 6);
      record_miss(high_corner, ASID, 3, 6);
      record_break(0, 6);
      wait_quiet();
      check_counters();

      // Replay under the new bounds: lines outside are dropped and counted
      set_window(6);
      set_state(STATE_REPLAY);
      put(KIND_MISS, middle, ASID, 0, 40);
      record_break(0, 8);
      wait_quiet();
      check_counters();

      // Upper bound lowered while a paced stream waits
      set_state(STATE_RECORD);
      set_window(2);
      align_slot(0);
      stream_m.push_back(middle + 46'd1024);
      for (int i = 1; i < 10 * ROW_SLOTS; i++)
        stream_m.push_back({14'h02AB, 28'($urandom_range(28'h2000_001, 28'hBFF_FFFF)), 4'($urandom)});
      record_program(stream_m, ASID, 3, 2);
      record_break(0, 4);
      expect_indexed(stream_m[0], ASID, "stream M");
      set_state(STATE_REPLAY);
      put(KIND_MISS, stream_m[0], ASID, 0, 40);
      wait_quiet();
      set_bounds(low_edge, {14'h02AB, 28'h7FFF_FFF, 4'hF});
      for (int i = 0; i < 60; i++)
        put(KIND_COUNT, '0, ASID, 3, 8);
      record_break(0, 8);
      wait_quiet();
      check_counters();

      // Bounds moved clear of the old range in one configuration block while a stream whose lines lie
      // between the two ranges is replayed. The WINDOW_SIZE write starts a block, and the four bound words
      // written right behind it go together in the next one. The stream offers lines in nearly every
      // cycle until well after that block arrives, so a bound that took effect ahead of the other would
      // let some of them through.
      begin
        line_t gap_stream[$];
        line_t old_high;
        line_t new_low;
        logic [5:0] offsets[5];
        logic [31:0] words[5];
        set_state(STATE_RECORD);
        set_bounds('0, '1);
        set_window(3);
        align_slot(0);
        gap_stream.push_back(fresh_line());
        region_top = 14'h02AC;
        for (int r = 1; r < 3 * ROW_SLOTS; r++) begin
          line_t opening;
          opening = fresh_line(0);
          for (int offset = 0; offset < 16; offset++)
            gap_stream.push_back({opening[45:4], 4'(offset)});
        end
        region_top = 14'h02AB;
        record_program(gap_stream, ASID, 0, 1);
        record_break(0, 4);
        expect_indexed(gap_stream[0], ASID, "gap stream");
        old_high = {14'h02AB, 32'hFFFF_FFFF};
        new_low = {14'h02AD, 32'h0000_0000};
        set_bounds('0, old_high);
        set_state(STATE_REPLAY);
        put(KIND_MISS, gap_stream[0], ASID, 0, 0);
        core_cycles(12);

        offsets = '{REG_WINDOW_SIZE, REG_BOUND_LOW_LO, REG_BOUND_LOW_HI, REG_BOUND_HIGH_LO, REG_BOUND_HIGH_HI};
        words = '{32'd3, new_low[31:0], {18'd0, new_low[45:32]}, 32'hFFFF_FFFF, 32'h0000_3FFF};
        issue_held = 1;
        @(negedge ahb_hclk);
        ahb_busy = 1;
        ahb_drive_raw(1, HTRANS_NONSEQ, 1, offsets[0], HSIZE_WORD);
        for (int i = 1; i < 5; i++) begin
          @(negedge ahb_hclk);
          ahb_hwdata = words[i - 1];
          ahb_drive_raw(1, HTRANS_NONSEQ, 1, offsets[i], HSIZE_WORD);
        end
        @(negedge ahb_hclk);
        ahb_drive_idle();
        ahb_hwdata = words[4];
        @(posedge ahb_hclk);
        ahb_busy = 0;
        foreach (offsets[i])
          registers.write(offsets[i], words[i]);
        config_written();
        wait_config_done();
        model.configure(model.state, int'(registers.window), registers.bound_low, registers.bound_high, 0);
        issue_held = 0;
        if (registers.bound_low != new_low || registers.bound_high != '1)
          fail("bench: the bounds written in one block are not the ones meant");
        for (int i = 0; i < 20; i++)
          put(KIND_COUNT, '0, ASID, 8, 8);
        record_break(0, 8);
        wait_quiet();
        check_counters();
      end
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // ahb_map: every register, reset values, responses and unused bits
    //--------------------------------------------------------------------------

    task ahb_drive_raw(bit select, logic [1:0] trans, bit write, logic [5:0] offset, logic [2:0] size);
      ahb_hsel = select;
      ahb_htrans = trans;
      ahb_hwrite = write;
      ahb_haddr = ($urandom & 32'hFFFF_FFC0) | {26'd0, offset};
      ahb_hsize = size;
      ahb_hburst = 3'($urandom);
      ahb_hprot = 4'($urandom);
    endtask

    task check_all_registers(string what);
      for (int offset = 0; offset < 64; offset += 4)
        ahb_check(6'(offset), what);
    endtask

    task test_ahb_map();
      logic [31:0] data;
      logic [31:0] unused;
      logic [31:0] first_cycles;

      // AHB side out of reset while the core is held in reset
      core_rst_n = 1'b0;
      -> pins_changed;
      ahb_hresetn = 1'b0;
      core_reset_time = 0;
      ahb_drive_idle();
      model = new();
      model.trace = trace_model;
      registers = new();
      repeat (4) @(negedge ahb_hclk);
      ahb_hresetn = 1'b1;
      ahb_reset_time = $realtime;
      ahb_access_now(0, {26'd0, REG_STATUS}, 0, HSIZE_WORD, HTRANS_NONSEQ, 0, data);
      if ((data & ~(32'h1 << STATUS_CONFIG_BUSY)) != STATUS_RESET)
        fail($sformatf("STATUS read %h in the first cycle after the AHB reset, expected %h", data, STATUS_RESET));
      check_all_registers(" at reset");
      core_cycles(200);
      wait_status(32'h1 << STATUS_CORE_IN_RESET, 32'h1 << STATUS_CORE_IN_RESET, "CORE_IN_RESET with the core in reset");

      // Core released
      #(core_period_ns * 0.3);
      core_rst_n = 1'b1;
      -> pins_changed;
      release_edge = core_edge;
      release_time = $realtime;
      after_core_reset();
      check_all_registers(" after the core reset");

      // Read-write fields and unused bits
      set_state(STATE_PAUSE);
      ahb_write(REG_CONTROL, 32'hFFFF_FFFE);
      ahb_check(REG_CONTROL);
      set_state(STATE_IDLE);
      ahb_write(REG_WINDOW_SIZE, 32'hFFFF_FFF5);
      ahb_check(REG_WINDOW_SIZE);
      ahb_write(REG_WINDOW_SIZE, 32'h0000_0000);
      ahb_check(REG_WINDOW_SIZE, " after a write of 0");
      ahb_write(REG_WINDOW_SIZE, 32'h0000_000F);
      ahb_check(REG_WINDOW_SIZE);
      ahb_write(REG_WINDOW_SIZE, 32'h0000_0001);
      ahb_check(REG_WINDOW_SIZE);
      for (int i = 0; i < 4; i++) begin
        logic [31:0] word;
        word = $urandom;
        ahb_write(REG_BOUND_LOW_LO, word);
        ahb_check(REG_BOUND_LOW_LO, " after a LO write");
        ahb_write(REG_BOUND_LOW_HI, $urandom);
        ahb_check(REG_BOUND_LOW_LO);
        ahb_check(REG_BOUND_LOW_HI);
        ahb_write(REG_BOUND_HIGH_LO, $urandom);
        ahb_check(REG_BOUND_HIGH_LO, " after a LO write");
        ahb_write(REG_BOUND_HIGH_HI, $urandom | 32'hFFFF_C000);
        ahb_check(REG_BOUND_HIGH_LO);
        ahb_check(REG_BOUND_HIGH_HI);
      end

      // A configuration change shows CONFIG_BUSY until the core takes it
      ahb_write(REG_WINDOW_SIZE, 32'd7);
      ahb_read(REG_STATUS, data);
      if (!data[STATUS_CONFIG_BUSY])
        fail($sformatf("STATUS %h right after a WINDOW_SIZE write does not show CONFIG_BUSY", data));
      wait_config_done();

      // Writes to read-only registers are ignored
      foreach (registers.counters[i])
        ahb_write(6'(REG_RECORDS + 4 * i), $urandom);
      ahb_write(REG_RESERVED, $urandom);
      ahb_write(REG_STATUS, $urandom);
      check_all_registers(" after writes to read-only registers");

      // ERROR for sizes other than a word and for unaligned addresses, with the register untouched
      for (int size = 0; size < 8; size++) begin
        if (size == HSIZE_WORD)
          continue;
        ahb_access(1, {26'd0, REG_WINDOW_SIZE}, 32'd9, 3'(size), HTRANS_NONSEQ, 1, unused);
        ahb_access(0, {26'd0, REG_CONTROL}, 32'd0, 3'(size), HTRANS_SEQ, 1, unused);
      end
      for (int low = 1; low < 4; low++) begin
        ahb_access(1, {26'd0, REG_WINDOW_SIZE} | 32'(low), 32'd9, HSIZE_WORD, HTRANS_NONSEQ, 1, unused);
        ahb_access(0, {26'd0, REG_STATUS} | 32'(low), 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1, unused);
      end
      check_all_registers(" after ERROR responses");

      // IDLE and BUSY transfers: zero-wait OKAY and no write
      ahb_access(1, {26'd0, REG_WINDOW_SIZE}, 32'd9, HSIZE_WORD, HTRANS_IDLE, 0, unused);
      ahb_access(1, {26'd0, REG_WINDOW_SIZE}, 32'd9, HSIZE_WORD, HTRANS_BUSY, 0, unused);
      ahb_access(1, {26'd0, REG_CONTROL}, 32'd2, 3'd0, HTRANS_IDLE, 0, unused);
      check_all_registers(" after IDLE and BUSY transfers");

      // Not selected, or HREADY low: not taken
      @(negedge ahb_hclk);
      ahb_busy = 1;
      ahb_drive_raw(0, HTRANS_NONSEQ, 1, REG_WINDOW_SIZE, HSIZE_WORD);
      @(negedge ahb_hclk);
      ahb_drive_idle();
      ahb_hwdata = 32'd9;
      hready_low = 1;
      ahb_drive_raw(1, HTRANS_NONSEQ, 1, REG_WINDOW_SIZE, HSIZE_WORD);
      @(negedge ahb_hclk);
      ahb_hwdata = 32'd9;
      ahb_drive_raw(1, HTRANS_NONSEQ, 1, REG_CONTROL, HSIZE_WORD);
      @(negedge ahb_hclk);
      hready_low = 0;
      ahb_drive_idle();
      ahb_hwdata = 32'd2;
      @(negedge ahb_hclk);
      ahb_busy = 0;
      check_all_registers(" after unselected and stalled transfers");

      // Pipelined: a write, a read of the same register in its data phase, then a write and read of another
      @(negedge ahb_hclk);
      ahb_busy = 1;
      ahb_drive_raw(1, HTRANS_NONSEQ, 1, REG_BOUND_HIGH_LO, HSIZE_WORD);
      @(negedge ahb_hclk);
      ahb_hwdata = 32'h1234_5678;
      ahb_drive_raw(1, HTRANS_SEQ, 1, REG_BOUND_HIGH_HI, HSIZE_WORD);
      @(negedge ahb_hclk);
      ahb_hwdata = 32'h0000_0ABC;
      ahb_drive_raw(1, HTRANS_NONSEQ, 0, REG_BOUND_HIGH_LO, HSIZE_WORD);
      #0.001;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("pipelined write not answered with a zero-wait OKAY");
      @(negedge ahb_hclk);
      ahb_hwdata = $urandom;
      ahb_drive_raw(1, HTRANS_NONSEQ, 0, REG_BOUND_HIGH_HI, HSIZE_WORD);
      #0.001;
      if (ahb_hrdata !== 32'h1234_5678)
        fail($sformatf("BOUND_HIGH_LO read %h in the cycle after the pipelined HI write, expected 12345678", ahb_hrdata));
      @(negedge ahb_hclk);
      ahb_drive_idle();
      #0.001;
      if (ahb_hrdata !== 32'h0000_0ABC)
        fail($sformatf("BOUND_HIGH_HI read %h in a pipelined read, expected 00000ABC", ahb_hrdata));
      @(posedge ahb_hclk);
      ahb_busy = 0;
      registers.write(REG_BOUND_HIGH_LO, 32'h1234_5678);
      registers.write(REG_BOUND_HIGH_HI, 32'h0000_0ABC);
      config_written();
      wait_config_done();
      check_all_registers(" after pipelined transfers");

      // Snapshots: CYCLES advances, everything else stays zero with no traffic
      take_snapshot();
      first_cycles = counters[COUNTER_CYCLES];
      for (int i = 0; i < COUNTER_CYCLES; i++)
        if (counters[i] != 0)
          fail($sformatf("counter %0d reads %0d with no traffic", i, counters[i]));
      core_cycles(300);
      take_snapshot();
      if (counters[COUNTER_CYCLES] <= first_cycles)
        fail("CYCLES did not advance between snapshots");
      check_all_registers(" after snapshots");

      // AHB reset: reset values return and the core follows them to IDLE
      set_window(9);
      set_state(STATE_RECORD);
      ahb_reset(3);
      check_all_registers(" after the AHB reset");
      wait_config_done();
      wait_live(STATE_IDLE);
      model.configure(STATE_IDLE, 2, '0, '1, 1);

      // A write in the first cycle after the AHB reset ends is taken
      @(negedge ahb_hclk);
      ahb_hresetn = 1'b0;
      ahb_reset_time = $realtime;
      repeat (3) @(negedge ahb_hclk);
      ahb_hresetn = 1'b1;
      ahb_reset_time = $realtime;
      registers.reset();
      ahb_access_now(1, {26'd0, REG_CONTROL}, 32'(STATE_RECORD), HSIZE_WORD, HTRANS_NONSEQ, 0, unused);
      registers.write(REG_CONTROL, 32'(STATE_RECORD));
      config_written();
      ahb_check(REG_CONTROL, " written in the first cycle after the AHB reset");
      wait_config_done();
      wait_live(STATE_RECORD);
      model.configure(STATE_RECORD, 2, '0, '1, 1);
      check_all_registers(" at the end");
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // resets: each reset alone, in mid-traffic and in mid-handshake, and the outputs as core_rst_n falls
    //--------------------------------------------------------------------------

    // Checks the port outputs that a core reset holds low
    function void check_reset_outputs(string when);
      if (fetch_ready !== 1'b0)
        fail($sformatf("fetch_ready %b %s", fetch_ready, when));
      if (prefetch0_valid !== 1'b0)
        fail($sformatf("prefetch0_valid %b %s", prefetch0_valid, when));
      if (prefetch1_valid !== 1'b0)
        fail($sformatf("prefetch1_valid %b %s", prefetch1_valid, when));
    endfunction

    // Asserts core_rst_n between two edges at which the chosen ports send and the others are idle, and checks
    // the outputs before the next edge
    task reset_between_edges(int cycles, bit send0 = 1, bit send1 = 1);
      longint asserted_edge;
      int guard;
      string sending;

      sending = send0 && send1 ? "a request on each port" : $sformatf("a request on port %0d alone", send0 ? 0 : 1);
      guard = 0;
      do begin
        @(posedge core_clk);
        #(core_period_ns * 0.1);
        guard++;
      end while (!(prefetch0_valid === send0 && prefetch1_valid === send1 && fetch_ready === 1'b1) && guard < 400);
      if (guard >= 400)
        fail($sformatf("bench: no cycle with %s", sending));

      asserted_edge = core_edge;
      fork
        core_reset(cycles);
        begin
          #(core_period_ns * 0.1);
          if (core_edge != asserted_edge)
            fail("bench: the outputs after the core reset were checked after the next edge");
          check_reset_outputs($sformatf("after core_rst_n fell between edges with %s, before the next edge", sending));
        end
      join
    endtask

    task test_resets();
      line_t heads[$];
      logic [31:0] data;

      // Power-up with core_rst_n taken high and then low before the first core_clk edge. The flops keep their
      // power-up values until that edge, so only the reset itself can take the outputs low.
      #(core_period_ns * 0.05);
      core_rst_n = 1'b1;
      -> pins_changed;
      #(core_period_ns * 0.05);
      core_rst_n = 1'b0;
      -> pins_changed;
      #(core_period_ns * 0.05);
      if (core_edge != 0)
        fail("bench: the outputs at power-up were checked after the first core_clk edge");
      check_reset_outputs("at power-up with core_rst_n low, before the first core_clk edge");
      power_up();
      set_state(STATE_RECORD);
      record_streams(heads, 2, 6 * ROW_SLOTS, 1);
      set_window(4);
      set_state(STATE_REPLAY);

      // Core reset with requests outstanding and transfers queued
      l2_latency = 20;
      put(KIND_MISS, heads[0], ASID, 0, 0);
      for (int i = 0; i < 40; i++)
        send_count($urandom_range(0, 15), $urandom_range(0, 2));
      core_cycles(30);
      fork
        core_reset(220);
        begin
          core_cycles(20);
          credit_inject[0] = 1;
          ahb_check(REG_CONTROL, " during the core reset");
          core_cycles(150);
          ahb_read(REG_STATUS, data);
          if (!data[STATUS_CORE_IN_RESET])
            fail($sformatf("STATUS %h during the core reset", data));
        end
      join
      fetch_queue.delete();
      if (!fetch_presenting)
        send_count(5, 0);
      core_cycles(6);
      if (fetch_presenting || last_take_edge - release_edge > 4)
        fail($sformatf("first fetch transfer after the core reset taken %0d edges after the release",
                       last_take_edge - release_edge));
      l2_latency = 2;
      after_core_reset();
      take_snapshot();
      for (int i = 0; i < COUNTER_CYCLES; i++)
        if (counters[i] != 0)
          fail($sformatf("counter %0d reads %0d after the core reset", i, counters[i]));

      // Full rate after the reset, with the core in the state that CONTROL holds
      heads.delete();
      set_state(STATE_RECORD);
      set_window(15);
      record_streams(heads, 3, 40, 3);
      set_state(STATE_REPLAY);
      // Later streams first, for the same reason as in the credits run
      for (int i = heads.size() - 1; i >= 0; i--)
        put(KIND_MISS, heads[i], ASID, 0, 0);
      wait_quiet();
      check_counters();

      // Core reset between edges with a request on each port
      heads.delete();
      set_state(STATE_RECORD);
      record_streams(heads, 1, 40, 3);
      set_state(STATE_REPLAY);
      put(KIND_MISS, heads[0], ASID, 0, 0);
      reset_between_edges(8);
      after_core_reset();

      // The same with one port sending. The other port's L2 keeps every request, so that port runs out of
      // credits and its valid stays low.
      for (int port = 0; port < 2; port++) begin
        heads.delete();
        set_state(STATE_RECORD);
        record_streams(heads, 1, 40, 3);
        set_state(STATE_REPLAY);
        l2_hold[1 - port] = 1;
        put(KIND_MISS, heads[0], ASID, 0, 0);
        reset_between_edges(8, port == 0, port == 1);
        l2_hold = '{0, 0};
        after_core_reset();
      end

      // Core reset in mid-handshake: the new WINDOW_SIZE reaches the core afterwards
      heads.delete();
      set_state(STATE_RECORD);
      record_streams(heads, 1, 8 * ROW_SLOTS, 0);
      set_state(STATE_REPLAY);
      ahb_write(REG_WINDOW_SIZE, 32'd3);
      core_reset(6);
      after_core_reset();
      heads.delete();
      record_streams(heads, 1, 8 * ROW_SLOTS, 0);
      put(KIND_MISS, heads[0], ASID, 0, 0);
      for (int i = 0; i < 10; i++)
        put(KIND_COUNT, '0, ASID, 1, 12);
      wait_quiet();
      check_counters();

      // AHB reset in mid-traffic: the core runs on, then follows the reset values to IDLE
      heads.delete();
      set_state(STATE_RECORD);
      set_window(15);
      record_streams(heads, 1, 40, 3);
      set_state(STATE_REPLAY);
      l2_latency = 10;
      put(KIND_MISS, heads[0], ASID, 0, 0);
      for (int i = 0; i < 20; i++)
        send_count($urandom_range(0, 15), 0);
      issue_held = 1;
      fork
        ahb_reset(30);
        begin
          repeat (6) @(negedge ahb_hclk);
          ahb_drive_raw(1, HTRANS_NONSEQ, 1, REG_CONTROL, HSIZE_WORD);
          @(negedge ahb_hclk);
          ahb_hwdata = 32'(STATE_PAUSE);
          ahb_drive_raw(1, HTRANS_NONSEQ, 1, REG_WINDOW_SIZE, HSIZE_WORD);
          @(negedge ahb_hclk);
          ahb_hwdata = 32'd9;
          ahb_drive_idle();
        end
      join
      ahb_access_now(0, {26'd0, REG_CONTROL}, 0, HSIZE_WORD, HTRANS_NONSEQ, 0, data);
      if (data != 32'd0)
        fail($sformatf("CONTROL read %h in the first cycle after the AHB reset", data));
      if (fetch_queue.size() != 0 || fetch_presenting)
        fail("bench: fetch transfers still queued when the AHB reset ended");
      check_all_registers(" after the AHB reset");
      wait_config_done();
      wait_live(STATE_IDLE);
      model.configure(STATE_IDLE, 2, '0, '1, 1);
      issue_held = 0;
      l2_latency = 2;
      wait_quiet();

      // AHB reset in mid-handshake: reset values, then a clean configuration works in full
      set_state(STATE_REPLAY);
      ahb_write(REG_BOUND_HIGH_LO, 32'h0000_1000);
      ahb_write(REG_BOUND_HIGH_HI, 32'h0000_0000);
      ahb_write(REG_WINDOW_SIZE, 32'd11);
      ahb_reset(2);
      check_all_registers(" after an AHB reset in mid-handshake");
      wait_config_done();
      wait_live(STATE_IDLE);
      model.configure(STATE_IDLE, 2, '0, '1, 1);
      set_state(STATE_RECORD);
      heads.delete();
      record_streams(heads, 2, 3 * ROW_SLOTS, 2);
      set_state(STATE_REPLAY);
      foreach (heads[i])
        put(KIND_MISS, heads[i], ASID, 0, 20);
      for (int i = 0; i < 20; i++)
        put(KIND_COUNT, '0, ASID, 4, 8);
      wait_quiet();
      check_counters();
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // index: sweep, way choice, back-to-back inserts, skipped lookups
    //--------------------------------------------------------------------------

    // A short stream whose head becomes a stream start at a row boundary
    task index_stream(line_t head);
      line_t misses[$];
      align_slot(0);
      misses.push_back(head);
      add_stream(misses, 3, 1);
      record_program(misses, ASID, 1, 3);
      record_break(0, 3);
    endtask

    task test_index();
      line_t swept;
      line_t ways[$];
      line_t old_way;
      line_t later[$];
      line_t first;
      line_t second;
      line_t third;
      longint triggers_before;

      power_up();
      set_state(STATE_RECORD);
      for (int set = 8'h40; set < 8'h48; set++)
        set_reserved[set] = 1;

      // Entries written before a core reset are swept, although their pointers would pass as live
      swept = line_in_set(8'h40);
      index_stream(swept);
      expect_indexed(swept, ASID, "swept");
      core_reset(4);
      after_core_reset();
      for (int i = 0; i < 5; i++)
        index_stream(fresh_line());
      set_state(STATE_REPLAY);
      triggers_before = model.triggers;
      put(KIND_MISS, swept, ASID, 0, 24);
      record_break(0, 8);
      if (model.triggers != triggers_before)
        fail("bench: the swept entry hit in the model");

      // Four live ways of one ASID and set, then a fifth goes to the way the counter names
      set_state(STATE_RECORD);
      for (int i = 0; i < 5; i++)
        ways.push_back(line_in_set(8'h41));
      foreach (ways[i])
        index_stream(ways[i]);

      // The evicted line is looked up last, since its own insert would evict another
      begin
        line_t ordered[$];
        line_t evicted[$];
        pointer_t pointer;
        foreach (ways[i])
          if (model.lookup(ways[i], ASID, pointer))
            ordered.push_back(ways[i]);
          else
            evicted.push_back(ways[i]);
        if (evicted.size() != 1)
          fail($sformatf("bench: %0d lines of a full set evicted in the model", evicted.size()));
        ways = {ordered, evicted};
      end
      set_state(STATE_REPLAY);
      triggers_before = model.triggers;
      foreach (ways[i]) begin
        put(KIND_MISS, ways[i], ASID, 0, 24);
        record_break(0, 8);
      end
      if (model.triggers - triggers_before != 4)
        fail($sformatf("bench: %0d of five lines in a full set triggered in the model", model.triggers - triggers_before));
      wait_quiet();
      check_counters();

      // Two inserts to one set in consecutive cycles: the second reads stale data and makes none
      set_state(STATE_RECORD);
      align_slot(7);
      first = line_in_set(8'h42);
      second = line_in_set(8'h42);
      third = line_in_set(8'h43);
      model.expect_stale_read(1);
      send_miss(first, ASID, 1, 0);
      send_miss(second, ASID, 1, 12);
      wait_fetch_idle(0);
      record_miss(third, ASID, 1, 12);
      for (int i = 0; i < 6; i++)
        record_miss(fresh_line(), ASID, 1, 3);
      record_break(0, 6);
      expect_indexed(first, ASID, "first of two back-to-back inserts");
      expect_indexed(third, ASID, "stream start after a stale read");
      set_state(STATE_REPLAY);
      put(KIND_MISS, first, ASID, 0, 24);
      record_break(0, 8);
      put(KIND_MISS, third, ASID, 0, 24);
      record_break(0, 8);
      wait_quiet();
      check_counters();

      // A way whose pointer is no longer live goes before the way the counter names
      set_state(STATE_RECORD);
      old_way = line_in_set(8'h44);
      index_stream(old_way);
      burst(2100);
      for (int i = 0; i < 4; i++) begin
        later.push_back(line_in_set(8'h44));
        index_stream(later[i]);
      end
      set_state(STATE_REPLAY);
      triggers_before = model.triggers;
      foreach (later[i]) begin
        put(KIND_MISS, later[i], ASID, 0, 24);
        record_break(0, 8);
      end
      if (model.triggers - triggers_before != 4)
        fail("bench: a line written after the stale way did not trigger in the model");

      // Every insert of a back-to-back run takes the lookup slot of a later miss
      set_state(STATE_RECORD);
      burst(800);
      wait_quiet();
      check_counters();
      finish_run();
    endtask

    //--------------------------------------------------------------------------
    // workload: recording and replay together at full rate
    //--------------------------------------------------------------------------

    // Every miss opens a region of its own, so that each cycle writes a record, and the program is laid out in
    // history rows of eight slots. Slot 0 of each row is a new line whose index set is the row number, so that no set
    // holds two live entries, and it becomes the row's stream start. Slot 1 revisits an older row start as a trigger, slots 2, 4 and 6 visit keepers, and the other
    // slots hold new lines. Slot 3 is never a visit, because the insert of slot 0 takes its lookup.
    //
    // The rows fall into generations of 64. A generation's keeper is the start of its row 14 and its trigger zone
    // is the 14 rows below, so that a context started from the zone holds the keeper within the 15 rows that a
    // trigger releases. A keeper is visited by lines that hit its index entry without repeating its line (same set,
    // ASID and partial tag, another region). Each visit confirms every context whose span holds the keeper and moves
    // its base there, above the zone, so that the zone's row starts stay uncovered and go on offering triggers. Those
    // that come while every context is busy are dropped.
    //
    // The window table serves at most one count a cycle, while twelve contexts pacing a row every eight cycles would
    // need one and a half. Each released limit therefore falls behind the write pointer, by about 0.4 records a
    // cycle, and passes newer keepers, whose visits then take its base. Keepers are visited until they are 1,950
    // records old, and a context ends when its read pointer falls 2,048 records behind, some 2,000 cycles after it
    // started. A context whose limit passes through a zone while the zone offers triggers takes its base from them,
    // so the zone's rows are visited for another 32 rows after it stops, until the limit has passed the keeper.
    // A visit to a keeper that no context holds is a trigger that the first-record check cancels, and its context is
    // free again before the next trigger.
    //
    // Two contexts that read the same records a few cycles apart lose half their lines to the filter, so the program
    // spreads the contexts over the history. At the start one trigger is offered every 25 rows, and later triggers
    // alternate between the current and the previous zone and step three rows at a time.
    localparam int WORKLOAD_WINDOW = 15;
    localparam int WORKLOAD_ZONE_ROWS = WORKLOAD_WINDOW - 1;
    localparam int WORKLOAD_GENERATION_ROWS = 64;
    localparam int WORKLOAD_KEEPER_AGE = 1950;
    localparam int WORKLOAD_STAGGER_ROWS = 25;
    localparam int WORKLOAD_FIRST_TRIGGER_ROW = WORKLOAD_ZONE_ROWS + 2;
    localparam int WORKLOAD_ZONE_KEPT_ROWS = 32;

    // Share of the window's cycles in which every context holds a stream, in percent
    localparam int WORKLOAD_BUSY_PERCENT = 90;

    function line_t workload_row_start(int row, ref bit regions[region_t]);
      line_t line;
      do
        line = line_in_set(8'(row));
      while (regions.exists(line_region(line)));
      regions[line_region(line)] = 1;
      return line;
    endfunction

    function line_t workload_new_line(ref bit regions[region_t]);
      line_t line;
      do
        line = fresh_line();
      while (regions.exists(line_region(line)));
      regions[line_region(line)] = 1;
      return line;
    endfunction

    // A line of a new region that hits the index entry of the keeper
    function line_t workload_alias(line_t keeper, ref bit regions[region_t]);
      line_t line;
      do begin
        region_serial++;
        line[45:32] = region_top;
        line[31:4] = 28'(region_serial) * 28'h9E3_779B;
        line[3:0] = 4'($urandom);
        line[22:16] = index_tag(keeper) ^ line[29:23] ^ line[36:30];
        line[7:0] = index_set(keeper, ASID) ^ line[15:8] ^ ASID[7:0];
      end while (regions.exists(line_region(line)));
      regions[line_region(line)] = 1;
      return line;
    endfunction

    function int workload_keeper_row(int generation);
      return generation * WORKLOAD_GENERATION_ROWS + WORKLOAD_ZONE_ROWS;
    endfunction

    function line_t workload_line(longint position, ref line_t row_starts[$], ref bit regions[region_t]);
      int row;
      int slot;
      int current;
      int older;

      row = int'(position / ROW_SLOTS);
      slot = int'(position % ROW_SLOTS);
      if (slot == 0) begin
        row_starts.push_back(workload_row_start(row, regions));
        return row_starts[row];
      end

      // Newest generation whose keeper is two rows old
      if (row < WORKLOAD_FIRST_TRIGGER_ROW)
        return workload_new_line(regions);
      current = (row - WORKLOAD_FIRST_TRIGGER_ROW) / WORKLOAD_GENERATION_ROWS;

      // Trigger
      if (slot == 1 && (row >= WORKLOAD_FIRST_TRIGGER_ROW + 12 * WORKLOAD_STAGGER_ROWS ||
                        (row - WORKLOAD_FIRST_TRIGGER_ROW) % WORKLOAD_STAGGER_ROWS == 0)) begin
        int generation;
        generation = current > 0 ? current - row % 2 : current;
        return row_starts[workload_keeper_row(generation) - 1 - (3 * (row / 2)) % WORKLOAD_ZONE_ROWS];
      end

      // Keepers, the current one in every row and the older ones in turn
      if (slot == 2)
        return workload_alias(row_starts[workload_keeper_row(current)], regions);
      older = 0;
      while (current - older > 0 &&
             (row - workload_keeper_row(current - 1 - older)) * ROW_SLOTS < WORKLOAD_KEEPER_AGE)
        older++;
      if (slot == 4 && older > 0)
        return workload_alias(row_starts[workload_keeper_row(current - 1 - row % older)], regions);

      // Zone rows of the generation that has just stopped offering triggers
      if (slot == 6 && current >= 2 &&
          (row - WORKLOAD_FIRST_TRIGGER_ROW) % WORKLOAD_GENERATION_ROWS < WORKLOAD_ZONE_KEPT_ROWS)
        return workload_alias(row_starts[workload_keeper_row(current - 2) - 1 - row % WORKLOAD_ZONE_ROWS], regions);

      return workload_new_line(regions);
    endfunction

    task test_workload();
      line_t row_starts[$];
      bit regions[region_t];
      longint fed;
      bit feeding;
      longint window_start_edge;
      longint window_end_edge;
      realtime window_start_ns;
      realtime window_end_ns;
      logic [31:0] start_counters[COUNTERS];
      logic [31:0] end_counters[COUNTERS];
      longint records;
      longint cycles;
      longint prefetches;
      longint dropped;

      power_up();
      model.predict_replay = 0;
      set_window(WORKLOAD_WINDOW);
      set_state(STATE_REPLAY);
      align_slot(0);

      // Program feed, a few hundred transfers ahead of the port
      fed = 0;
      feeding = 1;
      fork
        begin
          while (feeding) begin
            if (fetch_queue.size() < 256) begin
              for (int i = 0; i < 64; i++) begin
                send_miss(workload_line(fed, row_starts, regions), ASID, $urandom_range(1, 3), 0);
                fed++;
              end
            end else begin
              core_cycles(16);
            end
          end
        end

      // Window, once the whole history has been written over
        begin
          while (model.records < 2600)
            core_cycles(64);
          take_snapshot();
          start_counters = counters;
          window_start_edge = core_edge;
          window_start_ns = $realtime;
          window_prefetches = 0;
          steady_window = 1;
          core_cycles(4096);
          steady_window = 0;
          prefetches = window_prefetches;
          window_end_edge = core_edge;
          window_end_ns = $realtime;
          take_snapshot();
          end_counters = counters;
          feeding = 0;
        end
      join
      fetch_queue.delete();
      wait_quiet();

      records = longint'(end_counters[COUNTER_RECORDS] - start_counters[COUNTER_RECORDS]);
      cycles = longint'(end_counters[COUNTER_CYCLES] - start_counters[COUNTER_CYCLES]);
      dropped = longint'(end_counters[COUNTER_TRIGGERS_DROPPED] - start_counters[COUNTER_TRIGGERS_DROPPED]);
      note($sformatf("workload: %0d records in %0d cycles, %0d prefetches in %0d cycles, %0d triggers, %0d dropped, %0d filtered",
                     records, cycles, prefetches, window_end_edge - window_start_edge,
                     end_counters[COUNTER_TRIGGERS] - start_counters[COUNTER_TRIGGERS], dropped,
                     end_counters[COUNTER_PREFETCHES_FILTERED] - start_counters[COUNTER_PREFETCHES_FILTERED]));
      if (cycles <= 0) begin
        fail("workload window has no cycles");
      end else begin
        $display("FIGURE records_per_kcycle %0d", records * 1000 / cycles);
        $display("FIGURE prefetches_per_kcycle %0d", prefetches * 1000 / (window_end_edge - window_start_edge));
        // Sign-off's power is taken over this window alone.
        $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
        $display("FIGURE window_end_ns %0d", longint'(window_end_ns));
        // The power analysis takes its activity from this run. With +activity_only the rates are printed but not
        // judged, so that a rate a line or two short (DR-24) still yields the full-load activity.
        if (!$test$plusargs("activity_only")) begin
          if (records * 1000 < 1000 * cycles)
            fail($sformatf("records per kcycle %0d below 1000", records * 1000 / cycles));
          if (prefetches * 1000 < 2000 * (window_end_edge - window_start_edge))
            fail($sformatf("prefetches per kcycle %0d below 2000", prefetches * 1000 / (window_end_edge - window_start_edge)));
        end
      end
      if (dropped == 0)
        fail("no trigger was dropped in the window, so not every context was busy");

      // Every context busy
      // Only a build that binds tb/context_busy.sv into the RTL can count this, and the benches of the sign-off
      // command have no such probe.
      if (!busy_probed) begin
        $display("busy share not measured: no context probe in this build");
      end else if (busy_window_cycles + 1 < window_end_edge - window_start_edge) begin
        fail($sformatf("the context probe counted %0d of the window's %0d cycles", busy_window_cycles,
                       window_end_edge - window_start_edge));
      end else begin
        $display("busy every context in %0d of %0d window cycles, %.1f%%, %0d streams started, %0d cancelled",
                 busy_every_cycles, busy_window_cycles, 100.0 * real'(busy_every_cycles) / real'(busy_window_cycles),
                 busy_starts, busy_cancels);
        if (busy_every_cycles * 100 < longint'(WORKLOAD_BUSY_PERCENT) * busy_window_cycles)
          fail($sformatf("every context busy in %0d of %0d window cycles, below %0d%%", busy_every_cycles,
                         busy_window_cycles, WORKLOAD_BUSY_PERCENT));
      end
      check_counters(0);
      finish_run();
    endtask

    //--------------------------------------------------------------------------

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "pacing": test_pacing();
        "resets": test_resets();
        "states": test_states();
        "wrap": test_wrap();
        "credits": test_credits();
        "bounds": test_bounds();
        "ahb_map": test_ahb_map();
        "streams": test_streams();
        "contexts": test_contexts();
        "index": test_index();
        default: begin
          fail($sformatf("no run named %s", name));
          $finish;
        end
      endcase
    endtask

  endclass
