`verilator_config
// The kits' memory models are used as delivered
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -file "*/libs.ref/sky130_sram_macros/verilog/*"
