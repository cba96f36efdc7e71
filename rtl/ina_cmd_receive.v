// Slot command receiver

module ina_cmd_receive (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cmd_req,
    input  wire [1:0]  cmd_op,
    input  wire [6:0]  cmd_slot,
    input  wire [7:0]  cmd_pass,
    output reg         cmd_ack,
    output reg  [31:0] cmd_bitmap,
    output reg  [7:0]  cmd_counter,
    output reg         execute,
    output reg  [1:0]  op,
    output reg  [6:0]  slot,
    output reg  [7:0]  pass,
    input  wire [31:0] read_bitmap,
    input  wire [7:0]  read_counter
);

    wire req_sync;
    wire take;

    ina_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .d   (cmd_req),
        .q   (req_sync)
    );

    assign take = req_sync & ~cmd_ack & ~execute;

    // Execute one cycle after the request is taken, then acknowledge
    always @(posedge clk) begin
        if (!rst_n) begin
            execute <= 1'b0;
            cmd_ack <= 1'b0;
        end else begin
            execute <= take;
            if (execute)
                cmd_ack <= 1'b1;
            else if (!req_sync)
                cmd_ack <= 1'b0;
        end
    end

    // Copy the command into the pipe domain
    // The table then sees its command and slot from local registers only.
    always @(posedge clk) begin
        if (take) begin
            op <= cmd_op;
            slot <= cmd_slot;
            pass <= cmd_pass;
        end
    end

    // Hold the entry read at execution
    always @(posedge clk) begin
        if (execute) begin
            cmd_bitmap <= read_bitmap;
            cmd_counter <= read_counter;
        end
    end

endmodule
