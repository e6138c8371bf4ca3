// ----------------------------------------------------------------------------
// netlist.vlt  Bench signals read by the netlist driver
// ----------------------------------------------------------------------------

`verilator_config

public_flat_rd -module "vrf_tb" -var "clk"
public_flat_rd -module "vrf_tb" -var "bist_pass"

// AXI reads of the BIST result registers
public_flat_rd -module "vrf_tb" -var "aclk"
public_flat_rd -module "vrf_tb" -var "axi_arvalid"
public_flat_rd -module "vrf_tb" -var "axi_arready"
public_flat_rd -module "vrf_tb" -var "axi_araddr"
public_flat_rd -module "vrf_tb" -var "axi_rvalid"
public_flat_rd -module "vrf_tb" -var "axi_rready"
public_flat_rd -module "vrf_tb" -var "axi_rdata"

// BIST enable at the bank port, read through VPI
public_flat_rd -module "vrf_bank" -var "bc_bist_en"
