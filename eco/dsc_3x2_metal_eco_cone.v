// Read data of ID bit 0 and STATUS bit 2 on the derivative's metal revision 1, over the frozen netlist's nets.
// Every input ending in _n is a register's QN, the complement of the register. The revision's read value of a
// bit is the frozen one or'ed with the new term, since the frozen value is 0 wherever the term is 1. Idle holds
// when every register of quiet_n reads 0 (its QN 1), initialization has finished and all 16 credits are home;
// the plan step orders quiet_n by place, so that neighbouring registers meet first.
module dsc_3x2_metal_eco_cone #(
  parameter QUIET_BITS = 99
) (
  input  wire [QUIET_BITS-1:0] quiet_n,
  input  wire                  init_done_n,
  input  wire [4:0]            credits_n,
  input  wire [9:0]            word_n,
  input  wire                  busy_n,
  input  wire                  rdata0_next_old,
  input  wire                  rdata2_next_old,
  output wire                  rdata0_next,
  output wire                  rdata2_next
);

  wire idle;
  wire id_read;
  wire status_read;

  // credits == 16
  assign idle = (&quiet_n) && !init_done_n && !credits_n[4] && (&credits_n[3:0]);

  dsc_3x2_metal_eco_read u_read (.word_n(word_n), .busy_n(busy_n), .id_read(id_read), .status_read(status_read));

  assign rdata0_next = rdata0_next_old || id_read;
  assign rdata2_next = rdata2_next_old || (status_read && idle);

endmodule

// Reads of ID (word 0) and STATUS (word 2), with each address bit read once: the address registers also drive
// the read mux, whose paths are among the longest into the read data
module dsc_3x2_metal_eco_read (
  input  wire [9:0] word_n,
  input  wire       busy_n,
  output wire       id_read,
  output wire       status_read
);
  wire select = !busy_n && (&word_n[9:2]) && word_n[0];
  wire word_1 = !word_n[1];
  assign id_read = select && !word_1;
  assign status_read = select && word_1;
endmodule
