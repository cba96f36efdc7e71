// INT32 saturating adder

module ina_sat_add (
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] sum
);

    wire [31:0] raw;
    wire        overflow;

    assign raw = a + b;

    // Overflow only when both operands share a sign that the sum lacks
    assign overflow = (a[31] == b[31]) & (raw[31] != a[31]);

    // Clamp toward the operands' sign
    assign sum[31] = overflow ? a[31] : raw[31];
    assign sum[30:0] = overflow ? {31{~a[31]}} : raw[30:0];

endmodule
