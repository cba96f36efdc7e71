// Register block

module ina_regs (
    input  wire         fabric_clk,
    input  wire         fabric_rst_n,
    input  wire         scan_mode,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         cfg_req,
    output wire [4:0]   cfg_index,
    output wire [31:0]  cfg_data,
    input  wire         cfg_ack,
    output wire         cmd_req,
    output wire [1:0]   cmd_op,
    output wire [6:0]   cmd_slot,
    output wire [7:0]   cmd_pass,
    input  wire         cmd_ack,
    input  wire [31:0]  cmd_bitmap,
    input  wire [7:0]   cmd_counter,
    input  wire         stat_req,
    input  wire [130:0] stat_data,
    output wire         stat_ack
);

    // Word addresses
    localparam [9:0] WORD_CTRL = 10'h000;
    localparam [9:0] WORD_STATUS = 10'h001;
    localparam [9:0] WORD_SLOT_CMD = 10'h002;
    localparam [9:0] WORD_SLOT_BITMAP = 10'h003;
    localparam [9:0] WORD_SLOT_PASS = 10'h004;
    localparam [9:0] WORD_CNT_PASS = 10'h008;
    localparam [9:0] WORD_CNT_LOOPBACK = 10'h009;
    localparam [9:0] WORD_CNT_ABSORB = 10'h00a;
    localparam [9:0] WORD_CNT_RESULT = 10'h00b;

    // Data phase steps
    localparam [2:0] PHASE_FIRST = 3'd0;
    localparam [2:0] PHASE_READ_DONE = 3'd1;
    localparam [2:0] PHASE_COMMAND_DONE = 3'd2;
    localparam [2:0] PHASE_ERROR_FIRST = 3'd3;
    localparam [2:0] PHASE_ERROR_LAST = 3'd4;

    wire          rst_n;
    wire          cfg_pending;
    wire          cmd_busy;
    wire [31:0]   slot_bitmap;
    wire [7:0]    slot_pass;
    wire [31:0]   cnt_pass;
    wire [31:0]   cnt_loopback;
    wire [31:0]   cnt_absorb;
    wire [31:0]   cnt_result;
    wire          running;
    wire          stopped;
    wire          pipe_was_reset;

    reg           transfer_valid;
    reg           transfer_in_reset;
    reg           transfer_write;
    reg  [11:0]   transfer_address;
    reg  [2:0]    transfer_size;

    reg  [2:0]    phase;
    reg  [31:0]   read_data;
    reg  [16:0]   command_data;

    reg           enable;
    wire [511:0]  masks;
    wire [31:0]   selected_mask;
    reg  [16:0]   slot_command;

    reg  [31:0]   read_value;

    ina_reset_sync u_reset_sync (
        .clk        (fabric_clk),
        .rst_n      (fabric_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_n)
    );

    // Capture the address phase
    // These registers have no reset, so a transfer sampled while the register logic is still held
    // in reset is kept and served once the reset ends.
    always @(posedge fabric_clk) begin
        if (ahb_hready) begin
            transfer_valid <= ahb_hsel & ahb_htrans[1];
            transfer_in_reset <= ~rst_n;
            transfer_write <= ahb_hwrite;
            transfer_address <= ahb_haddr;
            transfer_size <= ahb_hsize;
        end
    end

    // Decode
    wire [9:0] word = transfer_address[11:2];
    wire       select_ctrl = (word == WORD_CTRL);
    wire       select_slot_cmd = (word == WORD_SLOT_CMD);
    wire       select_counter = (word[9:2] == 8'h02);
    wire       select_job_mask = (word[9:4] == 6'h01);
    wire       mapped = ((word[9:3] == 7'h00) & (word[2:0] <= 3'd4)) | select_counter | select_job_mask;
    wire       bad_transfer = ~mapped | (transfer_address[1:0] != 2'b00) | (transfer_size != 3'b010) |
                              (transfer_write & select_slot_cmd & cmd_busy);

    wire       first_cycle = transfer_valid & (phase == PHASE_FIRST);
    wire       plain_write = first_cycle & transfer_write & ~bad_transfer & ~select_slot_cmd;
    wire       command_write = first_cycle & transfer_write & ~bad_transfer & select_slot_cmd;
    wire       register_read = first_cycle & ~transfer_write & ~bad_transfer;
    wire       reserved_operation = (ahb_hwdata[17:16] == 2'b11);
    wire       command_start = (phase == PHASE_COMMAND_DONE);

    // Step through the data phase
    // A SLOT_CMD write gets one wait state, in which its operation is checked, so no path runs
    // from ahb_hwdata to ahb_hreadyout or ahb_hresp.
    always @(posedge fabric_clk) begin
        if (!rst_n) begin
            phase <= PHASE_FIRST;
        end else begin
            case (phase)
                PHASE_FIRST: begin
                    if (first_cycle & bad_transfer)
                        phase <= PHASE_ERROR_LAST;
                    else if (register_read)
                        phase <= PHASE_READ_DONE;
                    else if (command_write & reserved_operation)
                        phase <= PHASE_ERROR_FIRST;
                    else if (command_write)
                        phase <= PHASE_COMMAND_DONE;
                end
                PHASE_ERROR_FIRST: begin
                    phase <= PHASE_ERROR_LAST;
                end
                default: begin
                    phase <= PHASE_FIRST;
                end
            endcase
        end
    end

    // Hold the command fields of a SLOT_CMD write
    always @(posedge fabric_clk) begin
        if (command_write)
            command_data <= {ahb_hwdata[17:8], ahb_hwdata[6:0]};
    end

    // Load the read data for the completing cycle
    always @(posedge fabric_clk) begin
        if (!rst_n)
            read_data <= 32'd0;
        else if (register_read)
            read_data <= read_value;
        else
            read_data <= 32'd0;
    end

    // Respond
    assign ahb_hreadyout = rst_n ? (~first_cycle | plain_write) & (phase != PHASE_ERROR_FIRST)
                                 : ~(transfer_valid & transfer_in_reset);
    assign ahb_hresp = rst_n & ((first_cycle & bad_transfer) | (phase == PHASE_ERROR_FIRST) |
                                (phase == PHASE_ERROR_LAST));
    assign ahb_hrdata = read_data;

    // Write registers
    always @(posedge fabric_clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            slot_command <= 17'd0;
        end else begin
            if (plain_write & select_ctrl)
                enable <= ahb_hwdata[0];
            if (command_start)
                slot_command <= command_data;
        end
    end

    // Read registers
    always @(*) begin
        case (word)
            WORD_CTRL:
                read_value = {31'd0, enable};
            WORD_STATUS:
                read_value = {28'd0, cmd_busy, cfg_pending, stopped, running};
            WORD_SLOT_CMD:
                read_value = {14'd0, slot_command[16:7], 1'b0, slot_command[6:0]};
            WORD_SLOT_BITMAP:
                read_value = slot_bitmap;
            WORD_SLOT_PASS:
                read_value = {24'd0, slot_pass};
            WORD_CNT_PASS:
                read_value = cnt_pass;
            WORD_CNT_LOOPBACK:
                read_value = cnt_loopback;
            WORD_CNT_ABSORB:
                read_value = cnt_absorb;
            WORD_CNT_RESULT:
                read_value = cnt_result;
            default:
                read_value = selected_mask;
        endcase
    end

    // Configuration to the pipe domain
    wire [16:0] written_items;

    assign written_items[0] = plain_write & select_ctrl;
    assign written_items[16:1] = {16{plain_write & select_job_mask}} & (16'd1 << word[3:0]);

    // Job masks, one register each
    genvar job;
    generate
        for (job = 0; job < 16; job = job + 1) begin : g_mask
            reg [31:0] mask_q;

            always @(posedge fabric_clk) begin
                if (!rst_n)
                    mask_q <= 32'd0;
                else if (written_items[job + 1])
                    mask_q <= ahb_hwdata;
            end

            assign masks[32*job +: 32] = mask_q;
        end
    endgenerate

    assign selected_mask = masks[32*word[3:0] +: 32];

    ina_cfg_send u_cfg_send (
        .clk      (fabric_clk),
        .rst_n    (rst_n),
        .mark     (written_items),
        .mark_all (pipe_was_reset),
        .enable   (enable),
        .masks    (masks),
        .pending  (cfg_pending),
        .cfg_req  (cfg_req),
        .cfg_index(cfg_index),
        .cfg_data (cfg_data),
        .cfg_ack  (cfg_ack)
    );

    // Slot commands
    ina_cmd_send u_cmd_send (
        .clk         (fabric_clk),
        .rst_n       (rst_n),
        .start       (command_start),
        .command     (slot_command),
        .busy        (cmd_busy),
        .bitmap      (slot_bitmap),
        .counter     (slot_pass),
        .cmd_req     (cmd_req),
        .cmd_op      (cmd_op),
        .cmd_slot    (cmd_slot),
        .cmd_pass    (cmd_pass),
        .cmd_ack     (cmd_ack),
        .cmd_bitmap  (cmd_bitmap),
        .cmd_counter (cmd_counter)
    );

    // Status and counters from the pipe domain
    ina_stat_receive u_stat_receive (
        .clk            (fabric_clk),
        .rst_n          (rst_n),
        .stat_req       (stat_req),
        .stat_data      (stat_data),
        .stat_ack       (stat_ack),
        .cnt_pass       (cnt_pass),
        .cnt_loopback   (cnt_loopback),
        .cnt_absorb     (cnt_absorb),
        .cnt_result     (cnt_result),
        .running        (running),
        .stopped        (stopped),
        .pipe_was_reset (pipe_was_reset)
    );

endmodule
