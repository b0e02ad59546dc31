[tasks]
m100 prove pair_m100 all_lemmas yices
m106 prove pair_m106 mutant_106 yices
m100_z3 prove pair_m100 all_lemmas z3
m106_z3 prove pair_m106 mutant_106 z3
m109 prove pair_m109 all_lemmas yices
m106_shallow shallow pair_m106 mutant_106 yices
m100_without_lock bmc pair_m100 yices
m106_without_spacing bmc pair_m106 yices

[options]
prove: mode prove
prove: depth 8
shallow: mode prove
shallow: depth 2
bmc: mode bmc
bmc: depth 40
timeout 1800

[engines]
yices: smtbmc yices
z3: smtbmc z3

[script]
mutant_106: read_slang -D MUTANT_106 --top injector_pair_miter rangeley_pkg.sv injector_pair.sv injector_pair_miter.sv
m100_without_lock: read_slang -D WITHOUT_LOCK -D WITHOUT_LEMMAS --top injector_pair_miter rangeley_pkg.sv injector_pair.sv injector_pair_miter.sv
m106_without_spacing: read_slang -D WITHOUT_SPACING -D WITHOUT_LEMMAS --top injector_pair_miter rangeley_pkg.sv injector_pair.sv injector_pair_miter.sv
all_lemmas: read_slang --top injector_pair_miter rangeley_pkg.sv injector_pair.sv injector_pair_miter.sv
prep -top injector_pair_miter
flatten
memory_map
opt_clean
setundef -zero
opt_expr -mux_undef
opt_clean

[files]
rangeley_pkg.sv rtl/rangeley_pkg.sv
injector_pair_miter.sv tests/mutants/injector_pair_miter.sv
pair_m100: injector_pair.sv build/mutants/m100/injector_pair.sv
pair_m106: injector_pair.sv build/mutants/m106/injector_pair.sv
pair_m109: injector_pair.sv build/mutants/m109/injector_pair.sv
