`verilator_config
// The package is generated from the model's constants, and not every constant has an RTL user.
lint_off -rule UNUSEDPARAM -file "*/rtl/common/fhc_pkg.sv"
