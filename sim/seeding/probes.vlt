`verilator_config
// Internal handshakes the testbench watches
public_flat_rd -module "seeding_top" -var "seed_valid"
public_flat_rd -module "seeding_top" -var "seed_ready"
public_flat_rd -module "seeding_top" -var "seed_slot"
public_flat_rd -module "seeding_top" -var "seeds_valid"
public_flat_rd -module "seeding_top" -var "seeds_ready"
public_flat_rd -module "seeding_top" -var "seeds_slot"
public_flat_rd -module "seeding_top" -var "seeds_count"
public_flat_rd -module "seeding_top" -var "seeds_bin"
public_flat_rd -module "seeding_top" -var "result_valid"
public_flat_rd -module "seeding_top" -var "result_ready"
public_flat_rd -module "seeding_top" -var "result"
public_flat_rd -module "seeding_top" -var "dispatch_finished"
public_flat_rd -module "seeding_top" -var "dispatch_slot"
