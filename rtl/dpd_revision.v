// ============================================================================
// dpd_revision.v: metal-programmable version field of the ID
// ============================================================================

module dpd_revision (
  output wire [7:0] version
);

  // Each bit has a TIEHI and a TIELO cell. A metal-only change moves the
  // bit's net to the other cell of its pair, so both cells stay in the
  // layout whichever one drives the bit. Version 0x06.

  /* verilator lint_off PINCONNECTEMPTY */

  // Bit 0
  TIEHIx1_ASAP7_75t_R u_bit0_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit0_lo (.L (version[0]));

  // Bit 1
  TIEHIx1_ASAP7_75t_R u_bit1_hi (.H (version[1]));
  TIELOx1_ASAP7_75t_R u_bit1_lo (.L ());

  // Bit 2
  TIEHIx1_ASAP7_75t_R u_bit2_hi (.H (version[2]));
  TIELOx1_ASAP7_75t_R u_bit2_lo (.L ());

  // Bit 3
  TIEHIx1_ASAP7_75t_R u_bit3_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit3_lo (.L (version[3]));

  // Bit 4
  TIEHIx1_ASAP7_75t_R u_bit4_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit4_lo (.L (version[4]));

  // Bit 5
  TIEHIx1_ASAP7_75t_R u_bit5_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit5_lo (.L (version[5]));

  // Bit 6
  TIEHIx1_ASAP7_75t_R u_bit6_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit6_lo (.L (version[6]));

  // Bit 7
  TIEHIx1_ASAP7_75t_R u_bit7_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit7_lo (.L (version[7]));

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
