// Configuration receiver

module ina_cfg_receive (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_req,
    input  wire [4:0]   cfg_index,
    input  wire [31:0]  cfg_data,
    output reg          cfg_ack,
    output reg          enable,
    output reg  [511:0] masks
);

    wire    req_sync;
    wire    take;
    integer job;

    ina_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .d   (cfg_req),
        .q   (req_sync)
    );

    assign take = req_sync & ~cfg_ack;

    // Load the copy and acknowledge
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            enable <= 1'b0;
            masks <= 512'd0;
        end else begin
            if (take)
                cfg_ack <= 1'b1;
            else if (!req_sync)
                cfg_ack <= 1'b0;
            if (take & (cfg_index == 5'd0))
                enable <= cfg_data[0];
            for (job = 0; job < 16; job = job + 1) begin
                if (take & (cfg_index == job[4:0] + 5'd1))
                    masks[32 * job +: 32] <= cfg_data;
            end
        end
    end

endmodule
