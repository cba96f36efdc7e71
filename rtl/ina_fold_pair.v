// Fold pair datapath

module ina_fold_pair (
    input  wire        clk,
    input  wire [63:0] in_slice,
    output wire [63:0] out_slice,
    input  wire        ctl_read,
    input  wire [6:0]  ctl_slot,
    input  wire [2:0]  ctl_fwd,
    input  wire        ctl_zero,
    input  wire        ctl_fold,
    input  wire        ctl_write,
    input  wire        ctl_result
);

    reg  [63:0] slice_q1;
    reg  [63:0] slice_q2;
    reg  [63:0] slice_q3;
    reg  [63:0] slice_q4;
    reg  [63:0] slice_q5;

    reg         read_en_q2;
    reg  [6:0]  read_slot_q2;
    reg         read_en_q3;
    reg  [6:0]  slot_q3;
    reg         fwd1_q3;
    reg         fwd2_q3;
    reg         fwd3_q3;
    reg         zero_q3;
    reg  [6:0]  slot_q4;
    reg  [7:0]  fwd1_q4;
    reg  [7:0]  zero_q4;
    reg         fold_q4;
    reg         write_q4;
    reg         result_q4;
    reg  [6:0]  slot_q5;
    reg         write_q5;
    reg         result_q5;

    reg  [63:0] mem_q;
    reg  [63:0] sum_q;
    reg  [63:0] written_sum_q;
    reg  [63:0] out_q;

    wire [63:0] read_data;
    wire [63:0] merged;
    wire [63:0] operand;
    wire [63:0] sum_next;

    // Slice delay line
    always @(posedge clk) begin
        slice_q1 <= in_slice;
        slice_q2 <= slice_q1;
        slice_q3 <= slice_q2;
        slice_q4 <= slice_q3;
        slice_q5 <= slice_q4;
    end

    // Control pipeline
    always @(posedge clk) begin
        read_en_q2 <= ctl_read;
        read_slot_q2 <= ctl_slot;

        read_en_q3 <= read_en_q2;
        slot_q3 <= read_slot_q2;
        fwd1_q3 <= ctl_fwd[0];
        fwd2_q3 <= ctl_fwd[1];
        fwd3_q3 <= ctl_fwd[2];
        zero_q3 <= ctl_zero;

        slot_q4 <= slot_q3;
        fold_q4 <= ctl_fold;
        write_q4 <= ctl_write;
        result_q4 <= ctl_result;

        // Copy the operand selects once a byte.
        // One register driving all 64 selects needs a buffer tree that the fold
        // loop has no time for, so synthesis must keep the copies apart.
        fwd1_q4 <= {8{fwd1_q3}};
        zero_q4 <= {8{zero_q3}};

        slot_q5 <= slot_q4;
        write_q5 <= write_q4;
        result_q5 <= result_q4;
    end

    // Slot memory
    ina_sram_128x64 u_sram (
        .clk        (clk),
        .read_en    (read_en_q2),
        .read_addr  (read_slot_q2),
        .read_data  (read_data),
        .write_en   (write_q5),
        .write_addr (slot_q5),
        .write_data (sum_q)
    );

    // Merge sums of the passes 2 and 3 ahead
    assign merged = fwd2_q3 ? sum_q : fwd3_q3 ? written_sum_q : read_data;

    always @(posedge clk) begin
        if (read_en_q3) begin
            mem_q <= merged;
        end
    end

    // Fold loop
    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_operand
            assign operand[8*byte_index +: 8] = zero_q4[byte_index] ? 8'd0 :
                                                fwd1_q4[byte_index] ? sum_q[8*byte_index +: 8] :
                                                mem_q[8*byte_index +: 8];
        end
    endgenerate

    ina_sat_add u_add0 (
        .a   (operand[31:0]),
        .b   (slice_q4[31:0]),
        .sum (sum_next[31:0])
    );

    ina_sat_add u_add1 (
        .a   (operand[63:32]),
        .b   (slice_q4[63:32]),
        .sum (sum_next[63:32])
    );

    always @(posedge clk) begin
        if (fold_q4) begin
            sum_q <= sum_next;
        end
    end

    // Keep the written sum for the pass 3 behind
    always @(posedge clk) begin
        if (write_q5) begin
            written_sum_q <= sum_q;
        end
    end

    // Output select
    always @(posedge clk) begin
        out_q <= result_q5 ? sum_q : slice_q5;
    end

    assign out_slice = out_q;

endmodule
