# Frozen table of ECO 1, written by scripts/eco_frozen_toml.py from the
# change list of the ECO stage (make eco1-frozen writes it again). Each
# excepted instance carries its kind and reason as a comment. Only the
# changes that a kept kind sees are listed: removed or resized cells and
# new registers. New combinational and delay cells are in the list of
# the stage and count as cells_added.
[frozen]
start = "build/flow/results/asap7/rse/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the imported cones, three registers and the repair cells on changed paths, and removes the logic that the new cones left without loads; every other cell keeps its place"
except = [
  "u_ahb.ctrl[2]$_SDFFE_PN0P_",  # added SDFHx1_ASAP7_75t_L: new register of ECO 1, clock and scan as u_ahb.ctrl[0]$_SDFFE_PN1P_
  "u_cdc.config_bundle[34]$_DFF_P_",  # added SDFHx1_ASAP7_75t_L: new register of ECO 1, clock and scan as u_cdc.config_bundle[30]$_DFF_P_
  "u_cdc.core_ctrl[2]$_SDFFE_PN0P_",  # added SDFHx1_ASAP7_75t_L: new register of ECO 1, clock and scan as u_cdc.core_ctrl[0]$_SDFFE_PN1P_
  "_38117_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38116_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38121_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38120_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38123_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38122_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38119_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38125_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38124_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38127_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38126_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38118_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38130_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38129_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38134_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38133_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38701_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38700_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38699_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38064_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38063_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38137_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38136_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38132_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38067_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38066_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38062_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38069_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38068_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38065_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38072_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38071_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38061_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38074_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38073_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38070_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38076_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38075_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38078_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38077_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38060_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38081_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38080_",  # removed AO21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38059_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38083_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38082_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38079_",  # removed NOR2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38085_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38084_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38088_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38087_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38058_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38139_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38138_",  # removed AO21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38131_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38090_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38089_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38095_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38094_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38086_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38057_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38056_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38098_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38097_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38093_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38101_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38100_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38096_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38103_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38102_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38092_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38106_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38105_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38091_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38108_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38107_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38104_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38111_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38110_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38055_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38113_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38112_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38115_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38114_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38109_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38054_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38053_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38052_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "place3650",  # removed BUFx2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38141_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38140_",  # removed XOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "place3651",  # removed BUFx2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38724_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37070_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37069_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37073_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37072_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38474_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38473_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37077_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37076_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37071_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37079_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37078_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37075_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37083_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37082_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38472_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38471_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36962_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36961_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36960_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36966_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36965_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36959_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36968_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36967_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36964_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36971_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36970_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36963_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36973_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36972_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36969_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36976_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36975_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36958_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36978_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36977_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37085_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37084_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37081_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36981_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36980_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36974_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36983_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36982_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36979_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36987_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36986_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "place3177",  # removed BUFx2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36957_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36956_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36989_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36988_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36991_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36990_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36985_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36995_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36994_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36984_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37000_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36999_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36993_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36955_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37003_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37002_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36998_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37007_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37006_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37001_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36954_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37009_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37008_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37005_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37087_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37086_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37080_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37014_",  # removed OA211x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37012_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36953_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37017_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37016_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37011_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37019_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37018_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37010_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37021_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37020_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37023_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37022_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37004_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37028_",  # removed OA211x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37027_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36952_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36951_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37031_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37030_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37034_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37033_",  # removed AO21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37026_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37037_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37036_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37032_",  # removed NOR2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37039_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37038_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37093_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37092_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37091_",  # removed AO21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37090_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37089_",  # removed MAJx2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37043_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37042_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37025_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36950_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37048_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37047_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37041_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37050_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37049_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37046_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37053_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37052_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37040_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37057_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37056_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37051_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36949_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37060_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37059_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37055_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37062_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37061_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37058_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37064_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37063_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37054_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37066_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37065_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37068_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37067_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37024_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36996_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36948_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36947_",  # removed AO211x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36946_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36945_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36943_",  # removed AO221x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36942_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36941_",  # removed NOR2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_36940_",  # removed AO21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37097_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37096_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37095_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37215_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37214_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37218_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37217_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38479_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38478_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37222_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37221_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37220_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37224_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37223_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37219_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37226_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37225_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38477_",  # removed AND3x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38476_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_38475_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37115_",  # removed AOI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37114_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37118_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37117_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37113_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37120_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37119_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37116_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37122_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37121_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37124_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37123_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37112_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37127_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37126_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37111_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37130_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37129_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37125_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37230_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37229_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37132_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37131_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37128_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37137_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37136_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37110_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37109_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37139_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37138_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37135_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37141_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37140_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37143_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37142_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37134_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37147_",  # removed OA211x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37146_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37108_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37152_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37151_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37145_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37107_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37156_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37155_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37150_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37106_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37158_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37157_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37154_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37160_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37159_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37232_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37231_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37228_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37163_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37162_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37153_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37165_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37164_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37161_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37168_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37167_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37149_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37172_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37171_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37166_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37105_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37175_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37174_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37170_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37177_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37176_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37169_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37179_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37178_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37181_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37180_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "place3201",  # removed BUFx2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37144_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37184_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37183_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37188_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37187_",  # removed AO21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "place3233",  # removed BUFx2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37103_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37234_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37233_",  # removed AO21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37227_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37190_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37189_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37186_",  # removed NOR2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37192_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37191_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37196_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37195_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37185_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37102_",  # removed OR4x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37199_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37198_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37194_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37101_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37201_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37200_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37203_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37202_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37197_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37205_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37204_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37193_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37207_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37206_",  # removed XNOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37211_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37210_",  # removed NAND2x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37100_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37213_",  # removed AND3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37212_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37209_",  # removed OR3x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37208_",  # removed OR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37099_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37098_",  # removed OR5x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37236_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_37235_",  # removed XOR2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_31076_",  # removed OAI21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_31075_",  # removed OA222x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_31074_",  # removed AO21x1_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_31073_",  # removed AND2x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_31072_",  # removed OA21x2_ASAP7_75t_L: dead after its compare points moved to the new cones
  "_31071_",  # removed OA222x2_ASAP7_75t_L: dead after its compare points moved to the new cones
]
