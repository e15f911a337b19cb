// Activity counters of the workload run, for make activity

module activity_probe #(
    parameter int CONTEXTS = 12,
    parameter int SRAMS = 10
) (
    input logic                clock,
    input logic                reset_n,
    input logic                record_written,
    input logic [1:0]          prefetch_valid,
    input logic [CONTEXTS-1:0] context_busy,
    input logic [SRAMS-1:0]    sram_enable
);
    // The whole run is the span that sign-off's power averages over. The steady window starts at the 2,600th
    // record write and lasts 4,096 cycles, like the bench's own rate window, which it follows to within the
    // bench's 64-cycle poll.
    localparam int WINDOW_START_RECORD = 2600;
    localparam int WINDOW_CYCLES = 4096;

    // Counters, whole run and steady window
    longint cycles[2];
    longint records[2];
    longint two_prefetches[2];
    longint all_busy[2];
    longint sram_accesses[2][SRAMS];
    longint records_seen = 0;
    longint window_left = -1;

    initial begin
        for (int span = 0; span < 2; span++) begin
            cycles[span] = 0;
            records[span] = 0;
            two_prefetches[span] = 0;
            all_busy[span] = 0;
            for (int sram = 0; sram < SRAMS; sram++)
                sram_accesses[span][sram] = 0;
        end
    end

    always @(posedge clock) begin
        bit in_window;

        if (reset_n && record_written)
            records_seen++;
        if (window_left < 0 && records_seen >= WINDOW_START_RECORD)
            window_left = WINDOW_CYCLES;
        in_window = window_left > 0;
        if (in_window)
            window_left--;

        for (int span = 0; span < 2; span++) begin
            if (span == 0 || in_window) begin
                cycles[span]++;
                records[span] += longint'(reset_n && record_written);
                two_prefetches[span] += longint'(prefetch_valid == 2'b11);
                all_busy[span] += longint'(reset_n && context_busy == '1);
                for (int sram = 0; sram < SRAMS; sram++)
                    sram_accesses[span][sram] += longint'(reset_n && sram_enable[sram]);
            end
        end
    end

    function automatic void report(string span_name, int span, string figure, longint count);
        $display("ACTIVITY %s %s %0d %0d %.4f", span_name, figure, count, cycles[span],
                 cycles[span] == 0 ? 0.0 : real'(count) / real'(cycles[span]));
    endfunction

    final begin
        for (int span = 0; span < 2; span++) begin
            string span_name;
            span_name = span == 0 ? "run" : "window";
            report(span_name, span, "record_written", records[span]);
            report(span_name, span, "two_prefetches", two_prefetches[span]);
            report(span_name, span, "every_context_busy", all_busy[span]);
            for (int sram = 0; sram < SRAMS; sram++)
                report(span_name, span, $sformatf("sram%0d_accessed", sram), sram_accesses[span][sram]);
        end
    end
endmodule

// The sign-off command's bench may not reach inside the design, so this bind stays out of design.json.
// sram0 to sram9 are the history banks 0 to 7, the index and the window table.
bind frontage_ipf activity_probe #(
    .CONTEXTS(NUM_CONTEXTS)
) u_activity_probe (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .record_written(record_write_valid),
    .prefetch_valid({prefetch1_valid, prefetch0_valid}),
    .context_busy  (u_replay_scheduler.busy),
    .sram_enable   ({u_window_table.u_sram.enable, u_stream_index.u_sram.enable,
                     u_history_buffer.gen_bank[7].u_sram.enable, u_history_buffer.gen_bank[6].u_sram.enable,
                     u_history_buffer.gen_bank[5].u_sram.enable, u_history_buffer.gen_bank[4].u_sram.enable,
                     u_history_buffer.gen_bank[3].u_sram.enable, u_history_buffer.gen_bank[2].u_sram.enable,
                     u_history_buffer.gen_bank[1].u_sram.enable, u_history_buffer.gen_bank[0].u_sram.enable})
);
