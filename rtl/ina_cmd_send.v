// Slot command sender

module ina_cmd_send (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [16:0] command,
    output wire        busy,
    output reg  [31:0] bitmap,
    output reg  [7:0]  counter,
    output reg         cmd_req,
    output reg  [1:0]  cmd_op,
    output reg  [6:0]  cmd_slot,
    output reg  [7:0]  cmd_pass,
    input  wire        cmd_ack,
    input  wire [31:0] cmd_bitmap,
    input  wire [7:0]  cmd_counter
);

    localparam [1:0] OP_READ = 2'd0;

    wire ack_sync;
    wire rest;
    wire send;
    wire done;
    reg  waiting;

    ina_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (clk),
        .d   (cmd_ack),
        .q   (ack_sync)
    );

    assign rest = ~cmd_req & ~ack_sync;
    assign send = waiting & rest;
    assign done = cmd_req & ack_sync;
    assign busy = waiting | cmd_req | ack_sync;

    // Run the handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            cmd_req <= 1'b0;
            bitmap <= 32'd0;
            counter <= 8'd0;
        end else begin
            if (start)
                waiting <= 1'b1;
            else if (send)
                waiting <= 1'b0;
            if (send)
                cmd_req <= 1'b1;
            else if (done)
                cmd_req <= 1'b0;
            if (done & (cmd_op == OP_READ)) begin
                bitmap <= cmd_bitmap;
                counter <= cmd_counter;
            end
        end
    end

    // Load the payload
    always @(posedge clk) begin
        if (rst_n & send) begin
            cmd_op <= command[16:15];
            cmd_pass <= command[14:7];
            cmd_slot <= command[6:0];
        end
    end

endmodule
