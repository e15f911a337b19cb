// Drops replayed lines that were kept recently or that lie outside the address bounds. The 64 most recently kept lines
// are held in FIFO order, each entry behind a clock gate of its own. The decision takes two cycles. In the cycle after
// the lane registers each lane is compared with the kept lines and the bounds, and the results are registered in the
// verdict stage, where keep is formed in the next cycle from those bits alone. A line kept by the verdict stage waits
// one more cycle in a pending register before it is written into the entries, so the compare also takes the lines
// from both of these registers and leaves out the entries that the pending lines are about to replace.
module prefetch_filter (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             scan_enable,
    input  logic [45:0]      bound_low,
    input  logic [45:0]      bound_high,

    // Candidate lines at E5, lane 0 oldest
    input  logic [2:0]       lane_valid,
    input  logic [2:0][45:0] lane_line,

    // Verdict on the lanes registered at E6
    output logic [2:0]       keep,
    output logic [1:0]       filtered_count
);

    logic [45:0]      entry_line [64];
    logic [63:0]      entry_valid;
    logic [5:0]       fill_pointer;
    logic [2:0]       stage_valid;
    logic [2:0][45:0] stage_line;
    logic [2:0]       stage_repeat;
    logic [2:0]       stage_in_bounds;
    logic [2:0]       pending_keep;
    logic [2:0][45:0] pending_line;

    // Pending writes
    // The kept lines go to consecutive entries from the fill pointer, so the first slot takes the oldest kept
    // lane and the second the next one.
    logic [1:0]       insert_count;
    logic [2:0][45:0] insert_line;
    logic [2:0][63:0] load;
    logic [63:0]      loading;

    assign insert_count = 2'(pending_keep[0]) + 2'(pending_keep[1]) + 2'(pending_keep[2]);
    assign insert_line[0] = pending_keep[0] ? pending_line[0] : pending_keep[1] ? pending_line[1] : pending_line[2];
    assign insert_line[1] = pending_keep[0] && pending_keep[1] ? pending_line[1] : pending_line[2];
    assign insert_line[2] = pending_line[2];

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            for (int e = 0; e < 64; e++) begin
                load[slot][e] = insert_count > 2'(slot) && fill_pointer == 6'(e - slot);
            end
        end
    end

    // Replaced entries
    // The entries that the pending lines replace are decoded a cycle ahead from the verdict and the next fill
    // pointer, so the compare and the entries' clock gates start from a register.
    logic [1:0]  keep_count;
    logic [5:0]  fill_pointer_next;
    logic [63:0] replacing_next;
    logic [63:0] replacing;

    assign keep_count = 2'(keep[0]) + 2'(keep[1]) + 2'(keep[2]);
    assign fill_pointer_next = fill_pointer + 6'(insert_count);

    always_comb begin
        for (int e = 0; e < 64; e++) begin
            replacing_next[e] = 1'b0;
            for (int slot = 0; slot < 3; slot++) begin
                replacing_next[e] |= keep_count > 2'(slot) && fill_pointer_next == 6'(e - slot);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            replacing <= '0;
        end else begin
            replacing <= replacing_next;
        end
    end

    assign loading = replacing;

    replacing_matches_load: assert property (@(posedge clock) disable iff (!reset_n)
        replacing == (load[0] | load[1] | load[2]));

    // Entry compare
    // All compares run side by side and each lane reduces its results in one balanced OR. The entries that the
    // pending lines replace at the end of this cycle have left the FIFO already. A line that the verdict stage keeps
    // in this cycle reaches the pending register only at the end of it, so the lanes are compared with the verdict
    // stage too. Its keep comes straight from flops and settles long before the line compares.
    logic [63:0]      entry_live;
    logic [2:0][63:0] entry_hit;
    logic [2:0][2:0]  pending_hit;
    logic [2:0][2:0]  stage_hit;
    logic [2:0][1:0]  earlier_hit;
    logic [2:0]       lane_hit;
    logic [2:0]       in_bounds;

    assign entry_live = entry_valid & ~loading;

    always_comb begin
        for (int lane = 0; lane < 3; lane++) begin
            for (int e = 0; e < 64; e++) begin
                entry_hit[lane][e] = entry_live[e] && entry_line[e] == lane_line[lane];
            end
            for (int p = 0; p < 3; p++) begin
                pending_hit[lane][p] = pending_keep[p] && pending_line[p] == lane_line[lane];
                stage_hit[lane][p] = keep[p] && stage_line[p] == lane_line[lane];
            end
            for (int ahead = 0; ahead < 2; ahead++) begin
                earlier_hit[lane][ahead] = ahead < lane && lane_valid[ahead] && lane_line[ahead] == lane_line[lane];
            end
            lane_hit[lane] = entry_hit[lane] != 64'd0 || pending_hit[lane] != 3'b000 || stage_hit[lane] != 3'b000
                          || earlier_hit[lane] != 2'b00;
            in_bounds[lane] = lane_line[lane] >= bound_low && lane_line[lane] <= bound_high;
        end
    end

    // Verdict stage
    // The line register loads with the same enable as the issue queue's copy of the lanes, so that synthesis can
    // merge the two.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage_valid <= 3'b000;
        end else begin
            stage_valid <= lane_valid;
        end
    end

    always_ff @(posedge clock) begin
        stage_repeat <= lane_hit;
        stage_in_bounds <= in_bounds;
        if (lane_valid != 3'b000) begin
            stage_line <= lane_line;
        end
    end

    // Verdict
    always_comb begin
        for (int lane = 0; lane < 3; lane++) begin
            keep[lane] = stage_valid[lane] && stage_in_bounds[lane] && !stage_repeat[lane];
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            filtered_count <= 2'd0;
        end else begin
            filtered_count <= 2'(stage_valid[0] && !keep[0]) + 2'(stage_valid[1] && !keep[1])
                            + 2'(stage_valid[2] && !keep[2]);
        end
    end

    // Pending register
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            pending_keep <= 3'b000;
        end else begin
            pending_keep <= keep;
        end
    end

    always_ff @(posedge clock) begin
        if (stage_valid != 3'b000) begin
            pending_line <= stage_line;
        end
    end

    // FIFO state
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            fill_pointer <= 6'd0;
            entry_valid <= 64'd0;
        end else begin
            fill_pointer <= fill_pointer_next;
            entry_valid <= entry_valid | loading;
        end
    end

    // Entries
    // Each entry has a clock gate of its own, so that its flops need no hold path and the write takes one of the
    // three pending lines.
    for (genvar e = 0; e < 64; e++) begin : gen_entry
        logic        entry_clock;
        logic [45:0] stored_line;

        clock_gate u_gate (
            .clock      (clock),
            .enable     (loading[e]),
            .test_enable(scan_enable),
            .gated_clock(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (load[0][e]) begin
                stored_line <= insert_line[0];
            end else if (load[1][e]) begin
                stored_line <= insert_line[1];
            end else begin
                stored_line <= insert_line[2];
            end
        end

        assign entry_line[e] = stored_line;
    end

endmodule
