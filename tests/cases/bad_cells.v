// ============================================================================
// bad_cells.v : netlist with banned cells and too many hold buffers
// ============================================================================

module bad_cells (
    input  wire clk,
    input  wire d,
    output wire q
);

    wire held;
    wire late;
    wire flop_q;

    sg13g2_buf_2 hold1 (.A(d), .X(held));
    sg13g2_dlygate4sd3_1 delay_gate (.A(held), .X(late));
    sg13g2_buf_1 output_buffer (.A(flop_q), .X(q));
    sg13g2_dfrbpq_1 flop (.CLK(clk), .D(late), .RESET_B(1'b1), .Q(flop_q));

endmodule
