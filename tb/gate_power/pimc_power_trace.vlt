`verilator_config

// Both clocks are read as public, so every traced net that follows them is
// compared at each dump instead of behind an activity flag. Verilator 5.046
// puts the flag setter of a process that starts with a delay (the clock
// generator) outside any function, and stops in V3Localize, once the gated
// clocks make the flag worth having.
public_flat_rd -module "pimc_tb" -var "clk"
public_flat_rd -module "pimc_tb" -var "aclk"
