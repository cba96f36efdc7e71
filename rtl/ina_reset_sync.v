// Reset synchronizer

module ina_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    wire clear_n;
    reg  stage1;
    reg  stage2;

    // Hold the chain released in test mode
    assign clear_n = rst_n | scan_mode;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_sync_n = stage2;

endmodule
