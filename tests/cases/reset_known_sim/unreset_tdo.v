// ---------------------------------------------------------------------------
// unreset_tdo.v  top stand-in whose tdo flop has no reset
// ---------------------------------------------------------------------------

module tomur_tac (clk, rst_n, tck, trst_n, pclk, presetn, st_valid, st_data, st_ready, ch_si, ch_wrp,
    ch_so, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot, apb_prdata,
    apb_pready, apb_pslverr, tms, tdi, tdo, tst_pwr_good, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input tck;
 input trst_n;
 input pclk;
 input presetn;
 input st_valid;
 input [63:0] st_data;
 output st_ready;
 output [1023:0] ch_si;
 output [255:0] ch_wrp;
 input [1023:0] ch_so;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 input [3:0] apb_pstrb;
 input [2:0] apb_pprot;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input tms;
 input tdi;
 output tdo;
 input tst_pwr_good;
 input scan_en;
 input test_mode;
 input [167:0] scan_in;
 output [167:0] scan_out;
 wire tdo_next;

 DFFLQNx1_ASAP7_75t_R tdo_reg (.CLK(tck), .D(tdo_next), .QN(tdo_next));
 INVx1_ASAP7_75t_R tdo_drive (.A(tdo_next), .Y(tdo));
 assign st_ready = 1'b0;
 assign ch_si = 1024'b0;
 assign ch_wrp = 256'b0;
 assign apb_prdata = 32'h00000230;
 assign apb_pready = 1'b1;
 assign apb_pslverr = 1'b0;
 assign scan_out = 168'b0;
endmodule
