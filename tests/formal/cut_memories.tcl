# Cut the parameter memories out of a fetch module

set module [lindex $argv 0]
yosys cd $module

# Turn each SRAM wrapper into ports of the module
yosys expose -evert t:lce_sram_256x64
foreach class {0 1 2} {
  foreach pin {clk ce we addr wdata rdata} {
    yosys rename "class_memory\[$class\].u_sram.$pin" memory${class}_$pin
  }
}

# Bring out the registers that the proofs compare
yosys expose w:config_state w:config_write w:config_select w:config_region w:config_word \
  w:config_wdata w:merged_entry w:read_pending
yosys cd ..
