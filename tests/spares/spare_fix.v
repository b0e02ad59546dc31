// Metal-only fixes built from one spare group, as the specification's
// "Spare cells" section describes them: the eleven cells of a group, with the
// same masters and instance names, and the tie cell's net on every input
// that a fix leaves free.
//
//   value_q: a register with an enable and a synchronous reset, stored
//            inverted: flop0.D = NAND2(rst_n, AO22(en, d, en_n, flop0.QN)),
//            so that flop0.QN is the value; inv0 gives en_n, inv1 gives rst_n
//   stage_q: a register stage with reset: flop1.D = NAND2(rst_n, d2), value
//            on flop1.QN
//   xor_y:   a XOR of a and b, as XNOR2(a, NOR2(b, low)): the NOR2 with one
//            input low is the inverter
//   and_y:   an AND of a and b, as AO21(a, b, low)
//
// With SPARE_FIX_BAD defined, the enable register's NAND2 is left out and
// flop0.D takes the AO22 straight, the polarity slip that the inverted
// storage invites. The bench must then fail.
module spare_fix (
    input  wire clk,
    input  wire rst,
    input  wire en,
    input  wire d,
    input  wire d2,
    input  wire a,
    input  wire b,
    output wire value_q,
    output wire stage_q,
    output wire xor_y,
    output wire and_y
);
    wire low, en_n, rst_n, sel, next_value, not_b;

    TIELOx1_ASAP7_75t_R  spare_g000_tie   (.L(low));
    INVx1_ASAP7_75t_R    spare_g000_inv0  (.A(en), .Y(en_n));
    INVx1_ASAP7_75t_R    spare_g000_inv1  (.A(rst), .Y(rst_n));
    AO22x1_ASAP7_75t_R   spare_g000_ao22  (.A1(en), .A2(d), .B1(en_n), .B2(value_q), .Y(sel));
`ifdef SPARE_FIX_BAD
    NAND2x1_ASAP7_75t_R  spare_g000_nand0 (.A(low), .B(low), .Y());
    assign next_value = sel;
`else
    NAND2x1_ASAP7_75t_R  spare_g000_nand0 (.A(rst_n), .B(sel), .Y(next_value));
`endif
    DFFHQNx1_ASAP7_75t_L spare_g000_flop0 (.CLK(clk), .D(next_value), .QN(value_q));

    wire next_stage;
    NAND2x1_ASAP7_75t_R  spare_g000_nand1 (.A(rst_n), .B(d2), .Y(next_stage));
    DFFHQNx1_ASAP7_75t_L spare_g000_flop1 (.CLK(clk), .D(next_stage), .QN(stage_q));

    NOR2x1_ASAP7_75t_R   spare_g000_nor0  (.A(b), .B(low), .Y(not_b));
    XNOR2x2_ASAP7_75t_R  spare_g000_xnor0 (.A(a), .B(not_b), .Y(xor_y));
    AO21x1_ASAP7_75t_R   spare_g000_ao21  (.A1(a), .A2(b), .B(low), .Y(and_y));
endmodule
