read_slang rtl/link/ecc_secded.sv rtl/core/pi_ecc.sv tb/unit/engine/ecc_equiv.sv --top ecc_equiv_gold --top ecc_equiv_gate
proc
miter -equiv -flatten -make_assert ecc_equiv_gold ecc_equiv_gate miter
hierarchy -top miter
sat -verify -prove-asserts -show-ports miter
