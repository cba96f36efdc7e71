// Run control

module ina_run_control (
    input  wire clk,
    input  wire rst_n,
    input  wire enable,
    output reg  in_hdr_ready,
    output wire gate_request,
    output wire running,
    output wire stopped
);

    localparam OFF      = 2'd0;
    localparam OPENING  = 2'd1;
    localparam RUN      = 2'd2;
    localparam DRAINING = 2'd3;

    // Both waits must fit the 4-bit wait counter
    localparam OPEN_CYCLES  = 8;
    localparam DRAIN_CYCLES = 8;

    reg [1:0] state;
    reg [1:0] state_next;
    reg [3:0] wait_count;

    // Select next state
    always @(*) begin
        state_next = state;
        case (state)
            OFF:
                if (enable)
                    state_next = OPENING;
            OPENING:
                if (wait_count == OPEN_CYCLES - 1)
                    state_next = RUN;
            RUN:
                if (!enable)
                    state_next = DRAINING;
            default:
                if (wait_count == DRAIN_CYCLES - 1)
                    state_next = OFF;
        endcase
    end

    // Advance state and wait counter
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= OFF;
            wait_count <= 4'd0;
            in_hdr_ready <= 1'b0;
        end else begin
            state <= state_next;
            if (state_next != state)
                wait_count <= 4'd0;
            else if (state == OPENING || state == DRAINING)
                wait_count <= wait_count + 4'd1;
            in_hdr_ready <= (state_next == RUN) & enable;
        end
    end

    // Hold the gates open during reset so the gated stages see it
    assign gate_request = (state != OFF) | ~rst_n;

    assign running = (state == RUN);
    assign stopped = (state == OFF);

endmodule
