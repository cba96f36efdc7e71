// Status receiver

module ina_stat_receive (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         stat_req,
    input  wire [130:0] stat_data,
    output reg          stat_ack,
    output reg  [31:0]  cnt_pass,
    output reg  [31:0]  cnt_loopback,
    output reg  [31:0]  cnt_absorb,
    output reg  [31:0]  cnt_result,
    output reg          running,
    output reg          stopped,
    output reg          pipe_was_reset
);

    wire req_sync;
    wire take;

    ina_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .d   (stat_req),
        .q   (req_sync)
    );

    assign take = req_sync & ~stat_ack;

    // Take a snapshot and acknowledge it
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_ack <= 1'b0;
            cnt_pass <= 32'd0;
            cnt_loopback <= 32'd0;
            cnt_absorb <= 32'd0;
            cnt_result <= 32'd0;
            running <= 1'b0;
            stopped <= 1'b0;
            pipe_was_reset <= 1'b0;
        end else begin
            pipe_was_reset <= take & stat_data[130];
            if (take) begin
                stat_ack <= 1'b1;
                cnt_pass <= stat_data[31:0];
                cnt_loopback <= stat_data[63:32];
                cnt_absorb <= stat_data[95:64];
                cnt_result <= stat_data[127:96];
                running <= stat_data[128];
                stopped <= stat_data[129];
            end else if (!req_sync) begin
                stat_ack <= 1'b0;
            end
        end
    end

endmodule
