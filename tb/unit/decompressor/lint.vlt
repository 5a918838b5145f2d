`verilator_config
lint_off -rule UNUSEDPARAM -file "*fhc_pkg.sv"
