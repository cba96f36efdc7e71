// Lane partition

`include "ina_sizing.vh"

module ina_lane #(
    parameter FOLD_LANES = `INA_FOLD_LANES
) (
    input  wire                     pipe_clk,
    input  wire [FOLD_LANES*32-1:0] in_slice,
    output wire [FOLD_LANES*32-1:0] out_slice,
    input  wire                     ctl_read,
    input  wire [6:0]               ctl_slot,
    input  wire [2:0]               ctl_fwd,
    input  wire                     ctl_zero,
    input  wire                     ctl_fold,
    input  wire                     ctl_write,
    input  wire                     ctl_result,
    input  wire                     scan_en,
    input  wire [7:0]               scan_in,
    output wire [7:0]               scan_out
);

    // One fold pair and memory per two lanes
    genvar pair;
    generate
        for (pair = 0; pair < FOLD_LANES / 2; pair = pair + 1) begin : g_pair
            ina_fold_pair u_pair (
                .clk        (pipe_clk),
                .in_slice   (in_slice[64*pair +: 64]),
                .out_slice  (out_slice[64*pair +: 64]),
                .ctl_read   (ctl_read),
                .ctl_slot   (ctl_slot),
                .ctl_fwd    (ctl_fwd),
                .ctl_zero   (ctl_zero),
                .ctl_fold   (ctl_fold),
                .ctl_write  (ctl_write),
                .ctl_result (ctl_result)
            );
        end
    endgenerate

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
