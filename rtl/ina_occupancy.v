// Occupancy check

module ina_occupancy (
    input  wire         pipe_clk,
    input  wire         spine_clk,
    input  wire         rst_n,
    input  wire [23:0]  in_hdr,
    input  wire         in_hdr_valid,
    input  wire         in_hdr_ready,
    input  wire [511:0] masks,
    input  wire         cmd_execute,
    input  wire [1:0]   cmd_op,
    input  wire [6:0]   cmd_slot,
    input  wire [7:0]   cmd_pass,
    output wire [31:0]  slot_bitmap,
    output wire [7:0]   slot_counter,
    output reg          out_disp_valid,
    output reg  [1:0]   out_disp,
    output reg  [31:0]  cnt_pass,
    output reg  [31:0]  cnt_loopback,
    output reg  [31:0]  cnt_absorb,
    output reg  [31:0]  cnt_result,
    output wire [7:0]   ctl_read,
    output wire [55:0]  ctl_slot,
    output wire [23:0]  ctl_fwd,
    output wire [7:0]   ctl_zero,
    output wire [7:0]   ctl_fold,
    output wire [7:0]   ctl_write,
    output wire [7:0]   ctl_result
);

    localparam DISP_PASS     = 2'd0;
    localparam DISP_LOOPBACK = 2'd1;
    localparam DISP_ABSORB   = 2'd2;
    localparam DISP_RESULT   = 2'd3;

    localparam OP_CLEAR     = 2'd1;
    localparam OP_CLEAR_ALL = 2'd2;

    integer lane;
    integer group;
    genvar  index;

    // Header register
    reg        valid_q1;
    reg [3:0]  job_q1;
    reg [6:0]  slot_q1;
    reg [4:0]  worker_q1;
    reg [7:0]  pass_q1;
    reg [27:0] read_slot_q1;

    // One copy per partition
    reg [7:0]  lane_read_q1;
    reg [55:0] lane_slot_q1;

    wire take;

    assign take = in_hdr_valid & in_hdr_ready;

    always @(posedge spine_clk) begin
        if (!rst_n) begin
            valid_q1 <= 1'b0;
            lane_read_q1 <= 8'd0;
        end else begin
            valid_q1 <= take;
            for (lane = 0; lane < 8; lane = lane + 1)
                lane_read_q1[lane] <= take;
        end
    end

    always @(posedge spine_clk) begin
        job_q1 <= in_hdr[23:20];
        slot_q1 <= in_hdr[19:13];
        worker_q1 <= in_hdr[12:8];
        pass_q1 <= in_hdr[7:0];
        for (lane = 0; lane < 8; lane = lane + 1)
            lane_slot_q1[7*lane +: 7] <= in_hdr[19:13];
        for (group = 0; group < 4; group = group + 1)
            read_slot_q1[7*group +: 7] <= in_hdr[19:13];
    end

    // Later stages, declared here for the S1 bypass and compares
    reg        valid_q2;
    reg [31:0] bitmap_q2;
    reg [7:0]  counter_q2;
    reg [31:0] mask_q2;
    reg        member_q2;
    reg [31:0] worker_bit_q2;
    reg [6:0]  slot_q2;
    reg [7:0]  pass_q2;
    reg [23:0] lane_fwd_q2;
    reg [7:0]  lane_zero_q2;

    reg        valid_q3;
    reg [1:0]  disp_q3;
    reg [6:0]  slot_q3;
    reg        write_q3;
    reg [7:0]  lane_fold_q3;
    reg [7:0]  lane_write_q3;
    reg [7:0]  lane_result_q3;

    reg        valid_q4;
    reg [1:0]  disp_q4;
    reg [6:0]  slot_q4;
    reg        write_q4;

    reg        valid_q5;
    reg [1:0]  disp_q5;

    // Table flops, read in four groups
    wire [16*128-1:0] table_low;
    wire [16*128-1:0] table_high;
    wire [8*128-1:0]  table_counter;
    wire [127:0]      table_empty;

    // Slot commands
    wire clear_one;
    wire clear_all;

    assign clear_one = cmd_execute & (cmd_op == OP_CLEAR);
    assign clear_all = cmd_execute & (cmd_op == OP_CLEAR_ALL);

    assign slot_bitmap = {table_high[16*cmd_slot +: 16], table_low[16*cmd_slot +: 16]};
    assign slot_counter = table_counter[8*cmd_slot +: 8];

    // S2 rules, tried in order
    wire [7:0]  ahead;
    wire        behind;
    wire        equal;
    wire        duplicate;
    wire [31:0] joined;
    wire        complete;
    wire        accept;
    wire        loopback;
    wire        update;
    wire        absorb;
    wire        result;
    wire [1:0]  disp;

    assign ahead = pass_q2 - counter_q2;
    assign behind = ahead[7];
    assign equal = (pass_q2 == counter_q2);
    assign duplicate = |(bitmap_q2 & worker_bit_q2);
    assign joined = bitmap_q2 | worker_bit_q2;
    assign complete = (joined == mask_q2);

    assign accept = member_q2 & equal & ~duplicate;
    assign loopback = member_q2 & ~behind & ~equal;
    assign disp = {accept, loopback | (accept & complete)};

    assign update = valid_q2 & accept;
    assign absorb = update & ~complete;
    assign result = update & complete;

    // S2 new entry
    wire [31:0] new_bitmap;
    wire [7:0]  new_counter;
    wire [7:0]  pass_next;

    assign pass_next = pass_q2 + 8'd1;
    assign new_bitmap = complete ? 32'd0 : joined;
    assign new_counter = complete ? pass_next : pass_q2;

    // S1 table read
    // Each group has its own copy of the slot register to split the fan-out
    // of the read decode, and the empty flag spares a 32-bit compare after
    // the read mux.
    wire [31:0] read_bitmap;
    wire [7:0]  read_counter;
    wire        read_zero;

    assign read_bitmap[15:0] = table_low[16*read_slot_q1[6:0] +: 16];
    assign read_bitmap[31:16] = table_high[16*read_slot_q1[13:7] +: 16];
    assign read_counter = table_counter[8*read_slot_q1[20:14] +: 8];
    assign read_zero = table_empty[read_slot_q1[27:21]];

    // S1 slot compares, all from registers
    wire clear_hit;
    wire same_q2;
    wire fwd2;
    wire fwd3;

    assign clear_hit = clear_all | (clear_one & (cmd_slot == slot_q1));
    assign same_q2 = valid_q1 & valid_q2 & (slot_q2 == slot_q1);
    assign fwd2 = valid_q1 & write_q3 & (slot_q3 == slot_q1);
    assign fwd3 = valid_q1 & write_q4 & (slot_q4 == slot_q1);

    // S1 bypass
    // The S2 decision arrives last, so it only steers the final mux level
    // and the zero flag is taken from the rule outcome instead of the
    // bypassed bitmap.
    wire        hit_q2;
    wire        fwd1;
    wire        zero;
    wire [31:0] entry_bitmap;
    wire [7:0]  entry_counter;
    wire [7:0]  clear_counter;

    assign hit_q2 = same_q2 & accept;
    assign fwd1 = hit_q2 & ~complete;
    assign zero = clear_hit | (hit_q2 ? complete : read_zero);

    assign clear_counter = clear_one ? cmd_pass : 8'd0;
    assign entry_bitmap = clear_hit ? 32'd0 : hit_q2 ? new_bitmap : read_bitmap;
    assign entry_counter = clear_hit ? clear_counter : hit_q2 ? new_counter : read_counter;

    // E2 registers
    // The forward selects and zero flag have no reset, because every lane
    // register that they steer is qualified by the reset fold bits.
    always @(posedge spine_clk) begin
        if (!rst_n)
            valid_q2 <= 1'b0;
        else
            valid_q2 <= valid_q1;
    end

    always @(posedge spine_clk) begin
        bitmap_q2 <= entry_bitmap;
        counter_q2 <= entry_counter;
        mask_q2 <= masks[32*job_q1 +: 32];
        member_q2 <= masks[{job_q1, worker_q1}];
        worker_bit_q2 <= 32'd1 << worker_q1;
        slot_q2 <= slot_q1;
        pass_q2 <= pass_q1;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_fwd_q2[3*lane +: 3] <= {fwd3, fwd2, fwd1};
            lane_zero_q2[lane] <= zero;
        end
    end

    // E3 table write, commands first
    generate
        for (index = 0; index < 128; index = index + 1) begin : entry
            reg [31:0] bitmap;
            reg [7:0]  counter;

            // Set exactly while the bitmap is zero
            reg        empty;

            always @(posedge pipe_clk) begin
                if (!rst_n || clear_all) begin
                    bitmap <= 32'd0;
                    counter <= 8'd0;
                    empty <= 1'b1;
                end else if (clear_one && cmd_slot == index) begin
                    bitmap <= 32'd0;
                    counter <= cmd_pass;
                    empty <= 1'b1;
                end else if (update && slot_q2 == index) begin
                    bitmap <= new_bitmap;
                    counter <= new_counter;
                    empty <= complete;
                end
            end

            assign table_low[16*index +: 16] = bitmap[15:0];
            assign table_high[16*index +: 16] = bitmap[31:16];
            assign table_counter[8*index +: 8] = counter;
            assign table_empty[index] = empty;
        end
    endgenerate

    // E3 registers
    always @(posedge spine_clk) begin
        if (!rst_n) begin
            valid_q3 <= 1'b0;
            write_q3 <= 1'b0;
            lane_fold_q3 <= 8'd0;
            lane_write_q3 <= 8'd0;
            lane_result_q3 <= 8'd0;
        end else begin
            valid_q3 <= valid_q2;
            write_q3 <= absorb;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                lane_fold_q3[lane] <= update;
                lane_write_q3[lane] <= absorb;
                lane_result_q3[lane] <= result;
            end
        end
    end

    always @(posedge spine_clk) begin
        disp_q3 <= disp;
        slot_q3 <= slot_q2;
    end

    // E4 to E6 disposition delay
    always @(posedge spine_clk) begin
        if (!rst_n) begin
            valid_q4 <= 1'b0;
            write_q4 <= 1'b0;
            valid_q5 <= 1'b0;
            out_disp_valid <= 1'b0;
            out_disp <= DISP_PASS;
        end else begin
            valid_q4 <= valid_q3;
            write_q4 <= write_q3;
            valid_q5 <= valid_q4;
            out_disp_valid <= valid_q5;
            out_disp <= valid_q5 ? disp_q5 : DISP_PASS;
        end
    end

    always @(posedge spine_clk) begin
        disp_q4 <= disp_q3;
        slot_q4 <= slot_q3;
        disp_q5 <= disp_q4;
    end

    // Disposition counters
    always @(posedge pipe_clk) begin
        if (!rst_n) begin
            cnt_pass <= 32'd0;
            cnt_loopback <= 32'd0;
            cnt_absorb <= 32'd0;
            cnt_result <= 32'd0;
        end else if (valid_q3) begin
            if (disp_q3 == DISP_PASS)
                cnt_pass <= cnt_pass + 32'd1;
            if (disp_q3 == DISP_LOOPBACK)
                cnt_loopback <= cnt_loopback + 32'd1;
            if (disp_q3 == DISP_ABSORB)
                cnt_absorb <= cnt_absorb + 32'd1;
            if (disp_q3 == DISP_RESULT)
                cnt_result <= cnt_result + 32'd1;
        end
    end

    // Lane control buses
    assign ctl_read = lane_read_q1;
    assign ctl_slot = lane_slot_q1;
    assign ctl_fwd = lane_fwd_q2;
    assign ctl_zero = lane_zero_q2;
    assign ctl_fold = lane_fold_q3;
    assign ctl_write = lane_write_q3;
    assign ctl_result = lane_result_q3;

endmodule
