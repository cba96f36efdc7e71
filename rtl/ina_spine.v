// Spine

module ina_spine (
    input  wire        pipe_clk,
    input  wire        pipe_rst_n,
    input  wire        fabric_clk,
    input  wire        fabric_rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [23:0] in_hdr,
    input  wire        in_hdr_valid,
    output wire        in_hdr_ready,
    output wire        out_disp_valid,
    output wire [1:0]  out_disp,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    output wire [7:0]  lane_clk,
    output wire [7:0]  ctl_read,
    output wire [55:0] ctl_slot,
    output wire [23:0] ctl_fwd,
    output wire [7:0]  ctl_zero,
    output wire [7:0]  ctl_fold,
    output wire [7:0]  ctl_write,
    output wire [7:0]  ctl_result
);

    // Pipe reset synchronizer
    wire pipe_reset_n;

    ina_reset_sync u_pipe_reset (
        .clk        (pipe_clk),
        .rst_n      (pipe_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (pipe_reset_n)
    );

    // Crossing wires
    wire         cfg_req;
    wire [4:0]   cfg_index;
    wire [31:0]  cfg_data;
    wire         cfg_ack;

    wire         cmd_req;
    wire [1:0]   cmd_op;
    wire [6:0]   cmd_slot;
    wire [7:0]   cmd_pass;
    wire         cmd_ack;
    wire [31:0]  cmd_bitmap;
    wire [7:0]   cmd_counter;

    wire         stat_req;
    wire [130:0] stat_data;
    wire         stat_ack;

    // Register block and fabric ends
    ina_regs u_regs (
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .scan_mode     (scan_mode),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .cfg_req       (cfg_req),
        .cfg_index     (cfg_index),
        .cfg_data      (cfg_data),
        .cfg_ack       (cfg_ack),
        .cmd_req       (cmd_req),
        .cmd_op        (cmd_op),
        .cmd_slot      (cmd_slot),
        .cmd_pass      (cmd_pass),
        .cmd_ack       (cmd_ack),
        .cmd_bitmap    (cmd_bitmap),
        .cmd_counter   (cmd_counter),
        .stat_req      (stat_req),
        .stat_data     (stat_data),
        .stat_ack      (stat_ack)
    );

    // Configuration copy
    wire         enable;
    wire [511:0] masks;

    ina_cfg_receive u_cfg_receive (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .cfg_req   (cfg_req),
        .cfg_index (cfg_index),
        .cfg_data  (cfg_data),
        .cfg_ack   (cfg_ack),
        .enable    (enable),
        .masks     (masks)
    );

    // Slot commands
    wire        execute;
    wire [1:0]  execute_op;
    wire [6:0]  execute_slot;
    wire [7:0]  execute_pass;
    wire [31:0] slot_bitmap;
    wire [7:0]  slot_counter;

    ina_cmd_receive u_cmd_receive (
        .clk          (pipe_clk),
        .rst_n        (pipe_reset_n),
        .cmd_req      (cmd_req),
        .cmd_op       (cmd_op),
        .cmd_slot     (cmd_slot),
        .cmd_pass     (cmd_pass),
        .cmd_ack      (cmd_ack),
        .cmd_bitmap   (cmd_bitmap),
        .cmd_counter  (cmd_counter),
        .execute      (execute),
        .op           (execute_op),
        .slot         (execute_slot),
        .pass         (execute_pass),
        .read_bitmap  (slot_bitmap),
        .read_counter (slot_counter)
    );

    // Run control
    wire gate_request;
    wire running;
    wire stopped;

    ina_run_control u_run_control (
        .clk          (pipe_clk),
        .rst_n        (pipe_reset_n),
        .enable       (enable),
        .in_hdr_ready (in_hdr_ready),
        .gate_request (gate_request),
        .running      (running),
        .stopped      (stopped)
    );

    // Clock gates, one per partition and one for the spine pipeline
    wire spine_clk;

    ina_gate_branch u_gate_spine (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .scan_en   (scan_en),
        .request   (gate_request),
        .gated_clk (spine_clk)
    );

    ina_gate_branch u_gate_lane0 (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .scan_en   (scan_en),
        .request   (gate_request),
        .gated_clk (lane_clk[0])
    );

    ina_gate_branch u_gate_lane1 (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .scan_en   (scan_en),
        .request   (gate_request),
        .gated_clk (lane_clk[1])
    );

    ina_gate_branch u_gate_lane2 (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .scan_en   (scan_en),
        .request   (gate_request),
        .gated_clk (lane_clk[2])
    );

    ina_gate_branch u_gate_lane3 (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .scan_en   (scan_en),
        .request   (gate_request),
        .gated_clk (lane_clk[3])
    );

    ina_gate_branch u_gate_lane4 (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .scan_en   (scan_en),
        .request   (gate_request),
        .gated_clk (lane_clk[4])
    );

    ina_gate_branch u_gate_lane5 (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .scan_en   (scan_en),
        .request   (gate_request),
        .gated_clk (lane_clk[5])
    );

    ina_gate_branch u_gate_lane6 (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .scan_en   (scan_en),
        .request   (gate_request),
        .gated_clk (lane_clk[6])
    );

    ina_gate_branch u_gate_lane7 (
        .clk       (pipe_clk),
        .rst_n     (pipe_reset_n),
        .scan_en   (scan_en),
        .request   (gate_request),
        .gated_clk (lane_clk[7])
    );

    // Occupancy check and header pipeline
    wire [31:0] cnt_pass;
    wire [31:0] cnt_loopback;
    wire [31:0] cnt_absorb;
    wire [31:0] cnt_result;

    ina_occupancy u_occupancy (
        .pipe_clk       (pipe_clk),
        .spine_clk      (spine_clk),
        .rst_n          (pipe_reset_n),
        .in_hdr         (in_hdr),
        .in_hdr_valid   (in_hdr_valid),
        .in_hdr_ready   (in_hdr_ready),
        .masks          (masks),
        .cmd_execute    (execute),
        .cmd_op         (execute_op),
        .cmd_slot       (execute_slot),
        .cmd_pass       (execute_pass),
        .slot_bitmap    (slot_bitmap),
        .slot_counter   (slot_counter),
        .out_disp_valid (out_disp_valid),
        .out_disp       (out_disp),
        .cnt_pass       (cnt_pass),
        .cnt_loopback   (cnt_loopback),
        .cnt_absorb     (cnt_absorb),
        .cnt_result     (cnt_result),
        .ctl_read       (ctl_read),
        .ctl_slot       (ctl_slot),
        .ctl_fwd        (ctl_fwd),
        .ctl_zero       (ctl_zero),
        .ctl_fold       (ctl_fold),
        .ctl_write      (ctl_write),
        .ctl_result     (ctl_result)
    );

    // Status snapshot
    ina_stat_send u_stat_send (
        .clk          (pipe_clk),
        .rst_n        (pipe_reset_n),
        .running      (running),
        .stopped      (stopped),
        .cnt_pass     (cnt_pass),
        .cnt_loopback (cnt_loopback),
        .cnt_absorb   (cnt_absorb),
        .cnt_result   (cnt_result),
        .stat_req     (stat_req),
        .stat_data    (stat_data),
        .stat_ack     (stat_ack)
    );

endmodule
