// Clock gate branch

module ina_gate_branch #(
    parameter GATE_HOPS = 3
) (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire request,
    output wire gated_clk
);

    // Channel registers, then the enable register beside the gate.
    // All reset to one, which holds the gate open while the reset lasts.
    reg [GATE_HOPS-2:0] hop_q;
    reg                 enable_q;

    integer stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            hop_q <= {(GATE_HOPS-1){1'b1}};
            enable_q <= 1'b1;
        end else begin
            hop_q[0] <= request;
            for (stage = 1; stage < GATE_HOPS - 1; stage = stage + 1)
                hop_q[stage] <= hop_q[stage-1];
            enable_q <= hop_q[GATE_HOPS-2];
        end
    end

    ina_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable_q),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

endmodule
