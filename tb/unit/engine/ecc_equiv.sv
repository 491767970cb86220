module ecc_equiv_gold (
  input  logic [71:0] code,
  output logic [65:0] result
);

  ecc_decode u_decode (
    .code          (code),
    .data          (result[63:0]),
    .corrected     (result[64]),
    .uncorrectable (result[65])
  );

endmodule

module ecc_equiv_gate (
  input  logic [71:0] code,
  output logic [65:0] result
);

  pi_ecc u_correct (
    .code          (code[63:0]),
    .syndrome      (ecc_secded_pkg::ecc_check(code[63:0]) ^ code[71:64]),
    .data          (result[63:0]),
    .corrected     (result[64]),
    .uncorrectable (result[65])
  );

endmodule
