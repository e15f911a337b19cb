// Internal rule checks, bound into the RTL for the project's own bench build (tb/run.sh) only
// Like the clock-gate checks, each samples at the falling edge of the core clock, when every input has settled.

module selection_stop_check (
    input logic       clock,
    input logic       reset_n,
    input logic       stop,
    input logic [2:0] lane_valid
);
    logic stopped = 1'b0;

    // The lanes seen here were loaded by the selection of the cycle before, so they are held against its stop.
    always @(negedge clock) begin
        if (stopped && reset_n && lane_valid != '0) begin
            $display("BENCH FAIL %0.3f ns line selection: %m took lines in the cycle in which the contexts stopped",
                     $realtime);
            $finish;
        end
        stopped = reset_n && stop;
    end
endmodule

module release_check (
    input logic       clock,
    input logic       reset_n,
    input logic       run,
    input logic [8:0] limit_row
);
    logic       held = 1'b0;
    logic [8:0] held_limit;

    always @(negedge clock) begin
        if (held && reset_n && limit_row != held_limit) begin
            $display("BENCH FAIL %0.3f ns pacing: %m released row %0d outside REPLAY", $realtime, held_limit[7:0]);
            $finish;
        end
        held = reset_n && !run;
        held_limit = limit_row;
    end
endmodule

module macro_enable_check (
    input logic clock,
    input logic enable,
    input logic chip_enable
);
    always @(negedge clock) begin
        if (chip_enable && !enable) begin
            $display("BENCH FAIL %0.3f ns SRAM: %m enabled its macro with no read or write asked", $realtime);
            $finish;
        end
    end
endmodule

bind replay_scheduler selection_stop_check u_selection_stop_check (
    .clock     (clock),
    .reset_n   (reset_n),
    .stop      (stop),
    .lane_valid(lane_valid)
);

bind replay_context release_check u_release_check (
    .clock    (clock),
    .reset_n  (reset_n),
    .run      (run),
    .limit_row(limit_row)
);

bind sram_256x64 macro_enable_check u_macro_enable_check (
    .clock      (clock),
    .enable     (enable),
    .chip_enable(u_macro.ce_in)
);

bind sram_256x128 macro_enable_check u_macro_enable_check (
    .clock      (clock),
    .enable     (enable),
    .chip_enable(u_macro.ce_in)
);

bind sram_256x32 macro_enable_check u_macro_enable_check (
    .clock      (clock),
    .enable     (enable),
    .chip_enable(u_macro.ce_in)
);
