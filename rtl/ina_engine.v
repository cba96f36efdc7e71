// Engine top level

`include "ina_sizing.vh"

module ina_engine #(
    parameter FOLD_LANES = `INA_FOLD_LANES
) (
    input  wire                      pipe_clk,
    input  wire                      pipe_rst_n,
    input  wire                      fabric_clk,
    input  wire                      fabric_rst_n,
    input  wire [256*FOLD_LANES-1:0] in_slice,
    input  wire [23:0]               in_hdr,
    input  wire                      in_hdr_valid,
    output wire                      in_hdr_ready,
    output wire [256*FOLD_LANES-1:0] out_slice,
    output wire                      out_disp_valid,
    output wire [1:0]                out_disp,
    input  wire                      ahb_hsel,
    input  wire [11:0]               ahb_haddr,
    input  wire [1:0]                ahb_htrans,
    input  wire                      ahb_hwrite,
    input  wire [2:0]                ahb_hsize,
    input  wire [31:0]               ahb_hwdata,
    input  wire                      ahb_hready,
    output wire                      ahb_hreadyout,
    output wire                      ahb_hresp,
    output wire [31:0]               ahb_hrdata,
    input  wire                      scan_en,
    input  wire                      scan_mode,
    input  wire [20:0]               scan_in,
    output wire [20:0]               scan_out
);

    localparam LANE_BITS = 32 * FOLD_LANES;

    // Spine to partition wiring
    wire [7:0]  lane_clk;
    wire [7:0]  ctl_read;
    wire [55:0] ctl_slot;
    wire [23:0] ctl_fwd;
    wire [7:0]  ctl_zero;
    wire [7:0]  ctl_fold;
    wire [7:0]  ctl_write;
    wire [7:0]  ctl_result;

    ina_spine u_spine (
        .pipe_clk       (pipe_clk),
        .pipe_rst_n     (pipe_rst_n),
        .fabric_clk     (fabric_clk),
        .fabric_rst_n   (fabric_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .in_hdr         (in_hdr),
        .in_hdr_valid   (in_hdr_valid),
        .in_hdr_ready   (in_hdr_ready),
        .out_disp_valid (out_disp_valid),
        .out_disp       (out_disp),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .lane_clk       (lane_clk),
        .ctl_read       (ctl_read),
        .ctl_slot       (ctl_slot),
        .ctl_fwd        (ctl_fwd),
        .ctl_zero       (ctl_zero),
        .ctl_fold       (ctl_fold),
        .ctl_write      (ctl_write),
        .ctl_result     (ctl_result)
    );

    // Scan chains run through four partitions per group
    wire [47:0] lane_scan;

    ina_lane u_lane0 (
        .pipe_clk   (lane_clk[0]),
        .in_slice   (in_slice[LANE_BITS*0 +: LANE_BITS]),
        .out_slice  (out_slice[LANE_BITS*0 +: LANE_BITS]),
        .ctl_read   (ctl_read[0]),
        .ctl_slot   (ctl_slot[6:0]),
        .ctl_fwd    (ctl_fwd[2:0]),
        .ctl_zero   (ctl_zero[0]),
        .ctl_fold   (ctl_fold[0]),
        .ctl_write  (ctl_write[0]),
        .ctl_result (ctl_result[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:0]),
        .scan_out   (lane_scan[7:0])
    );

    ina_lane u_lane1 (
        .pipe_clk   (lane_clk[1]),
        .in_slice   (in_slice[LANE_BITS*1 +: LANE_BITS]),
        .out_slice  (out_slice[LANE_BITS*1 +: LANE_BITS]),
        .ctl_read   (ctl_read[1]),
        .ctl_slot   (ctl_slot[13:7]),
        .ctl_fwd    (ctl_fwd[5:3]),
        .ctl_zero   (ctl_zero[1]),
        .ctl_fold   (ctl_fold[1]),
        .ctl_write  (ctl_write[1]),
        .ctl_result (ctl_result[1]),
        .scan_en    (scan_en),
        .scan_in    (lane_scan[7:0]),
        .scan_out   (lane_scan[15:8])
    );

    ina_lane u_lane2 (
        .pipe_clk   (lane_clk[2]),
        .in_slice   (in_slice[LANE_BITS*2 +: LANE_BITS]),
        .out_slice  (out_slice[LANE_BITS*2 +: LANE_BITS]),
        .ctl_read   (ctl_read[2]),
        .ctl_slot   (ctl_slot[20:14]),
        .ctl_fwd    (ctl_fwd[8:6]),
        .ctl_zero   (ctl_zero[2]),
        .ctl_fold   (ctl_fold[2]),
        .ctl_write  (ctl_write[2]),
        .ctl_result (ctl_result[2]),
        .scan_en    (scan_en),
        .scan_in    (lane_scan[15:8]),
        .scan_out   (lane_scan[23:16])
    );

    ina_lane u_lane3 (
        .pipe_clk   (lane_clk[3]),
        .in_slice   (in_slice[LANE_BITS*3 +: LANE_BITS]),
        .out_slice  (out_slice[LANE_BITS*3 +: LANE_BITS]),
        .ctl_read   (ctl_read[3]),
        .ctl_slot   (ctl_slot[27:21]),
        .ctl_fwd    (ctl_fwd[11:9]),
        .ctl_zero   (ctl_zero[3]),
        .ctl_fold   (ctl_fold[3]),
        .ctl_write  (ctl_write[3]),
        .ctl_result (ctl_result[3]),
        .scan_en    (scan_en),
        .scan_in    (lane_scan[23:16]),
        .scan_out   (scan_out[7:0])
    );

    ina_lane u_lane4 (
        .pipe_clk   (lane_clk[4]),
        .in_slice   (in_slice[LANE_BITS*4 +: LANE_BITS]),
        .out_slice  (out_slice[LANE_BITS*4 +: LANE_BITS]),
        .ctl_read   (ctl_read[4]),
        .ctl_slot   (ctl_slot[34:28]),
        .ctl_fwd    (ctl_fwd[14:12]),
        .ctl_zero   (ctl_zero[4]),
        .ctl_fold   (ctl_fold[4]),
        .ctl_write  (ctl_write[4]),
        .ctl_result (ctl_result[4]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:8]),
        .scan_out   (lane_scan[31:24])
    );

    ina_lane u_lane5 (
        .pipe_clk   (lane_clk[5]),
        .in_slice   (in_slice[LANE_BITS*5 +: LANE_BITS]),
        .out_slice  (out_slice[LANE_BITS*5 +: LANE_BITS]),
        .ctl_read   (ctl_read[5]),
        .ctl_slot   (ctl_slot[41:35]),
        .ctl_fwd    (ctl_fwd[17:15]),
        .ctl_zero   (ctl_zero[5]),
        .ctl_fold   (ctl_fold[5]),
        .ctl_write  (ctl_write[5]),
        .ctl_result (ctl_result[5]),
        .scan_en    (scan_en),
        .scan_in    (lane_scan[31:24]),
        .scan_out   (lane_scan[39:32])
    );

    ina_lane u_lane6 (
        .pipe_clk   (lane_clk[6]),
        .in_slice   (in_slice[LANE_BITS*6 +: LANE_BITS]),
        .out_slice  (out_slice[LANE_BITS*6 +: LANE_BITS]),
        .ctl_read   (ctl_read[6]),
        .ctl_slot   (ctl_slot[48:42]),
        .ctl_fwd    (ctl_fwd[20:18]),
        .ctl_zero   (ctl_zero[6]),
        .ctl_fold   (ctl_fold[6]),
        .ctl_write  (ctl_write[6]),
        .ctl_result (ctl_result[6]),
        .scan_en    (scan_en),
        .scan_in    (lane_scan[39:32]),
        .scan_out   (lane_scan[47:40])
    );

    ina_lane u_lane7 (
        .pipe_clk   (lane_clk[7]),
        .in_slice   (in_slice[LANE_BITS*7 +: LANE_BITS]),
        .out_slice  (out_slice[LANE_BITS*7 +: LANE_BITS]),
        .ctl_read   (ctl_read[7]),
        .ctl_slot   (ctl_slot[55:49]),
        .ctl_fwd    (ctl_fwd[23:21]),
        .ctl_zero   (ctl_zero[7]),
        .ctl_fold   (ctl_fold[7]),
        .ctl_write  (ctl_write[7]),
        .ctl_result (ctl_result[7]),
        .scan_en    (scan_en),
        .scan_in    (lane_scan[47:40]),
        .scan_out   (scan_out[15:8])
    );

    // Spine chains are stitched in the layout
    assign scan_out[20:16] = 5'd0;

endmodule
