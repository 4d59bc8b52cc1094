# ECO 1: the patched context with its not_exists input held at NOT_EXISTS is proved equal to the frozen context.
# Run by 'make eco1-context-equiv' (yosys -c) with NOT_EXISTS = 0, where it must pass, and with NOT_EXISTS = 1, where
# it must fail, so that the proof is seen to tell the two apart. BASE and PATCHED name the two RTL folders.
foreach {design folder} [list gold $::env(BASE) gate $::env(PATCHED)] {
    yosys read_slang flow/eco1/icg_model.sv $folder/mandola_pkg.sv $folder/mandola_clock_gate.sv \
        $folder/mandola_context.sv --top mandola_context
    yosys hierarchy -top mandola_context
    yosys proc
    yosys flatten
    if {$design eq "gate"} {
        yosys delete -port mandola_context/not_exists
        yosys connect -set not_exists 1'b$::env(NOT_EXISTS)
    }
    yosys opt_clean
    yosys rename mandola_context $design
    yosys design -stash $design
}
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys async2sync
yosys equiv_simple -seq 2
yosys equiv_induct
yosys equiv_status -assert
