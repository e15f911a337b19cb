// Folds recorded misses into four open 1 KB regions and writes each closed region to the history as a footprint
// record. Regions close in the order they opened, so a region's slot is the write pointer plus the regions open
// ahead of it, and we hand that slot to the index as the region opens. A BREAK closes the open regions one a cycle
// and then writes a stream-break record. The demand count of the row being built goes to the window table with the
// record that completes the row.
module footprint_recorder (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic [1:0]  core_state,

    // Transfer in the ingress register
    input  logic        ingress_miss,
    input  logic        ingress_miss_taken,
    input  logic        ingress_break,
    input  logic        ingress_counts,
    input  logic [45:0] ingress_line,
    input  logic [3:0]  ingress_demand,

    // History write
    output logic        record_write_valid,
    output logic [11:0] record_write_slot,
    output logic [63:0] record_write_data,
    output logic [11:0] write_pointer,

    // Window table write
    output logic        window_write_valid,
    output logic [7:0]  window_write_row,
    output logic [15:0] window_write_count,

    // Region opened by the ingress miss, at E1
    output logic        miss_opens_region,
    output logic [11:0] miss_new_slot,

    // BREAK drain goes on after this edge
    output logic        drain_busy
);

    localparam logic [1:0] IDLE = 2'd0;

    // A footprint's type gives its line count, so that a replay context needs no count of its own on a read.
    localparam logic [1:0] TYPE_ONE_LINE = 2'b01;
    localparam logic [1:0] TYPE_TWO_LINES = 2'b11;
    localparam logic [1:0] TYPE_MORE_LINES = 2'b00;
    localparam logic [1:0] TYPE_BREAK = 2'b10;

    // Open regions, oldest at head
    logic [41:0] region [4];
    logic [15:0] lines [4];
    logic [3:0]  first [4];
    logic [1:0]  head;
    logic [2:0]  open_count;
    logic        draining;

    logic [41:0] miss_region;
    logic [3:0]  miss_offset;
    logic [15:0] miss_bit;
    logic [3:0]  entry_open;
    logic [3:0]  match;
    logic        full;
    logic [1:0]  tail;

    logic        drain_step;
    logic        discard;
    logic        record_miss;
    logic        open_region;
    logic        close_oldest;
    logic        write_break;
    logic        write_record;

    // Region match
    assign miss_region = ingress_line[45:4];
    assign miss_offset = ingress_line[3:0];
    assign miss_bit = 16'b1 << miss_offset;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            entry_open[i] = {1'b0, 2'(i - head)} < open_count;
            match[i] = entry_open[i] && region[i] == miss_region;
        end
    end

    assign full = open_count[2];
    assign tail = head + open_count[1:0];

    // Step of this cycle
    // A drain runs to its end once the BREAK is taken, whatever the state does meanwhile.
    assign drain_step = ingress_break || draining;
    assign discard = !drain_step && core_state == IDLE;
    assign record_miss = !drain_step && !discard && ingress_miss;
    assign open_region = record_miss && match == 4'b0;
    assign close_oldest = (drain_step && open_count != 3'd0) || (open_region && full);
    assign write_break = drain_step && open_count == 3'd0;
    assign write_record = close_oldest || write_break;
    assign drain_busy = drain_step && open_count != 3'd0;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            head <= 2'd0;
            open_count <= 3'd0;
            draining <= 1'b0;
            write_pointer <= 12'd0;
        end else begin
            draining <= drain_busy;

            if (close_oldest) begin
                head <= head + 2'd1;
            end

            if (discard) begin
                open_count <= 3'd0;
            end else if (drain_busy) begin
                open_count <= open_count - 3'd1;
            end else if (open_region && !full) begin
                open_count <= open_count + 3'd1;
            end

            if (write_record) begin
                write_pointer <= write_pointer + 12'd1;
            end
        end
    end

    // Region registers
    // A full queue reopens the entry that the oldest region leaves in the same cycle, which is the tail.
    // A gate is clocked well ahead of its registers, so its enable is a superset formed from registers alone: a
    // MISS in the ingress register, before the bounds check, for an entry that is open or is the tail. The
    // registers themselves load or add a line only on the exact terms.
    for (genvar i = 0; i < 4; i++) begin : gen_region
        logic        open_here;
        logic        add_here;
        logic        gate_enable;
        logic        region_clock;
        logic [41:0] stored_region;
        logic [15:0] stored_lines;
        logic [3:0]  stored_first;

        assign open_here = open_region && tail == 2'(i);
        assign add_here = record_miss && match[i];
        assign gate_enable = ingress_miss_taken && (entry_open[i] || tail == 2'(i));

        clock_gate u_gate (
            .clock      (clock),
            .enable     (gate_enable),
            .test_enable(scan_enable),
            .gated_clock(region_clock)
        );

        always_ff @(posedge region_clock) begin
            if (open_here) begin
                stored_region <= miss_region;
                stored_first <= miss_offset;
                stored_lines <= miss_bit;
            end else if (add_here) begin
                stored_lines <= stored_lines | miss_bit;
            end
        end

        gate_covers_writes: assert property (@(posedge clock) disable iff (!reset_n)
            !(open_here || add_here) || gate_enable);

        assign region[i] = stored_region;
        assign lines[i] = stored_lines;
        assign first[i] = stored_first;
    end

    // Record write
    // Bit k of closing_at_least is set when the closing region holds more than k lines.
    logic [15:0] closing_lines;
    logic [1:0]  closing_at_least;
    logic [1:0]  closing_type;

    assign closing_lines = lines[head];

    always_comb begin
        logic [4:0] count;
        count = '0;
        for (int i = 0; i < 16; i++) begin
            count += 5'(closing_lines[i]);
        end
        closing_at_least = {count > 5'd2, count > 5'd1};
    end

    always_comb begin
        if (closing_at_least[1]) begin
            closing_type = TYPE_MORE_LINES;
        end else if (closing_at_least[0]) begin
            closing_type = TYPE_TWO_LINES;
        end else begin
            closing_type = TYPE_ONE_LINE;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            record_write_valid <= 1'b0;
        end else begin
            record_write_valid <= write_record;
        end
    end

    always_ff @(posedge clock) begin
        if (write_record) begin
            record_write_slot <= write_pointer;
            if (write_break) begin
                record_write_data <= {TYPE_BREAK, 62'd0};
            end else begin
                record_write_data <= {closing_type, first[head], closing_lines, region[head]};
            end
        end
    end

    // Window count
    // The transfer whose miss closes the last record of a row still counts toward that row.
    logic [15:0] row_count;
    logic [16:0] count_sum;
    logic [15:0] count_next;
    logic        row_done;

    assign count_sum = {1'b0, row_count} + {13'd0, ingress_counts ? ingress_demand : 4'd0};
    assign count_next = count_sum[16] ? 16'hFFFF : count_sum[15:0];
    assign row_done = write_record && write_pointer[2:0] == 3'd7;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            row_count <= 16'd0;
            window_write_valid <= 1'b0;
        end else begin
            row_count <= row_done ? 16'd0 : count_next;
            window_write_valid <= row_done;
        end
    end

    always_ff @(posedge clock) begin
        if (row_done) begin
            window_write_row <= write_pointer[10:3];
            window_write_count <= count_next;
        end
    end

    // New region slot for the index
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            miss_opens_region <= 1'b0;
        end else begin
            miss_opens_region <= open_region;
        end
    end

    always_ff @(posedge clock) begin
        if (open_region) begin
            miss_new_slot <= write_pointer + {9'd0, open_count};
        end
    end

    // Checks
    region_match_unique: assert property (@(posedge clock) disable iff (!reset_n) (match & (match - 4'd1)) == 4'd0);

endmodule
