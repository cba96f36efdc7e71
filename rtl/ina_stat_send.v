// Status sender

module ina_stat_send (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         running,
    input  wire         stopped,
    input  wire [31:0]  cnt_pass,
    input  wire [31:0]  cnt_loopback,
    input  wire [31:0]  cnt_absorb,
    input  wire [31:0]  cnt_result,
    output reg          stat_req,
    output reg  [130:0] stat_data,
    input  wire         stat_ack
);

    // After a pipe reset, wait this long before the first snapshot. The register side can still
    // act on the request dropped by the reset for two fabric_clk synchronizer stages and answer it
    // one fabric_clk cycle later, about 8 ns, and its answer must be seen before the holding
    // register is loaded again.
    localparam [4:0] SETTLE_CYCLES = 5'd16;

    wire       ack_sync;
    wire       rest;
    wire       send;
    wire       done;
    reg        was_reset;
    reg  [4:0] settle_count;

    ina_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (clk),
        .d   (stat_ack),
        .q   (ack_sync)
    );

    assign rest = ~stat_req & ~ack_sync;
    assign send = rest & (settle_count == 5'd0);
    assign done = stat_req & ack_sync;

    // Run the handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_req <= 1'b0;
            was_reset <= 1'b1;
            settle_count <= SETTLE_CYCLES;
        end else begin
            if (settle_count != 5'd0)
                settle_count <= settle_count - 5'd1;
            if (send)
                stat_req <= 1'b1;
            else if (done)
                stat_req <= 1'b0;
            if (done & stat_data[130])
                was_reset <= 1'b0;
        end
    end

    // Load the snapshot
    always @(posedge clk) begin
        if (rst_n & send)
            stat_data <= {was_reset, stopped, running, cnt_result, cnt_absorb, cnt_loopback, cnt_pass};
    end

endmodule
