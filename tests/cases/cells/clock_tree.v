// Small gate-level netlist with a buffered, gated clock, for the cell report's own test.
module clock_tree (
    input  clk,
    input  enable,
    input  scan_en,
    input  [1:0] data_in,
    output [1:0] data_out
);

    wire clk_root;
    wire clk_gated;
    wire [1:0] stored_n;
    wire [1:0] stored;
    wire mixed;
    wire mixed_n;
    wire parity;
    wire next_0;
    wire next_1;

    // CLOCK TREE
    BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_root));
    ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));

    // REGISTERS
    DFFHQNx1_ASAP7_75t_R u_stored_0 (.CLK(clk_gated), .D(next_0), .QN(stored_n[0]));
    DFFHQNx1_ASAP7_75t_R u_stored_1 (.CLK(clk_root), .D(next_1), .QN(stored_n[1]));

    // DATA PATH
    INVx2_ASAP7_75t_SL u_invert_0 (.A(stored_n[0]), .Y(stored[0]));
    INVx2_ASAP7_75t_R u_invert_1 (.A(stored_n[1]), .Y(stored[1]));
    NAND2xp5_ASAP7_75t_R u_mix (.A(data_in[0]), .B(stored[1]), .Y(mixed_n));
    INVx1_ASAP7_75t_R u_mix_invert (.A(mixed_n), .Y(mixed));
    XOR2xp5_ASAP7_75t_SL u_parity (.A(data_in[1]), .B(stored[0]), .Y(parity));
    AOI22xp5_ASAP7_75t_R u_select (.A1(mixed), .A2(enable), .B1(parity), .B2(scan_en), .Y(next_0));
    OAI21xp5_ASAP7_75t_R u_hold (.A1(data_in[0]), .A2(data_in[1]), .B(stored[1]), .Y(next_1));
    BUFx2_ASAP7_75t_R u_out_0 (.A(stored[0]), .Y(data_out[0]));
    BUFx2_ASAP7_75t_R u_out_1 (.A(stored[1]), .Y(data_out[1]));

endmodule
