// ----------------------------------------------------------------------------
// netlist.vlt  Bench signals read by the netlist driver
// ----------------------------------------------------------------------------

`verilator_config

public_flat_rd -module "vrf_tb" -var "clk"
public_flat_rd -module "vrf_tb" -var "bist_pass"
