// Configuration sender

module ina_cfg_send (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [16:0]  mark,
    input  wire         mark_all,
    input  wire         enable,
    input  wire [511:0] masks,
    output wire         pending,
    output reg          cfg_req,
    output reg  [4:0]   cfg_index,
    output reg  [31:0]  cfg_data,
    input  wire         cfg_ack
);

    wire        ack_sync;
    wire        rest;
    wire        send;
    reg  [16:0] dirty;
    reg  [4:0]  next_index;
    reg  [31:0] next_data;
    reg  [16:0] taken;
    integer     item;

    ina_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (clk),
        .d   (cfg_ack),
        .q   (ack_sync)
    );

    assign rest = ~cfg_req & ~ack_sync;
    assign send = rest & (|dirty);
    assign pending = (|dirty) | cfg_req;

    // Pick the next item
    // Job masks go first and CTRL last, so that after a pipe reset the engine is enabled only once
    // every mask has been sent again.
    always @(*) begin
        next_index = 5'd0;
        next_data = {31'd0, enable};
        for (item = 16; item >= 1; item = item - 1) begin
            if (dirty[item]) begin
                next_index = item[4:0];
                next_data = masks[32 * item - 32 +: 32];
            end
        end
    end

    always @(*) begin
        taken = 17'd0;
        if (send)
            taken[next_index] = 1'b1;
    end

    // Track pending items and the request
    always @(posedge clk) begin
        if (!rst_n) begin
            dirty <= 17'd0;
            cfg_req <= 1'b0;
        end else begin
            dirty <= (dirty & ~taken) | mark | {17{mark_all}};
            if (send)
                cfg_req <= 1'b1;
            else if (cfg_req & ack_sync)
                cfg_req <= 1'b0;
        end
    end

    // Load the payload
    always @(posedge clk) begin
        if (rst_n & send) begin
            cfg_index <= next_index;
            cfg_data <= next_data;
        end
    end

endmodule
