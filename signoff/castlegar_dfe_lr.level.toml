# Sign-off settings of the level castlegar_dfe_lr that its two configurations share

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# The AFE-side pin order of the derivative, generated from its pin plan
[[rebuilt]]
committed = "doc/afe_pins_lr.rst"
built = "build/castlegar_dfe_lr/views/afe_pins.rst"

# feed points, written by flow/power_sources.py
[power.sources]
VDD = [
    ["TopMetal1", 67.88, 75],
    ["TopMetal1", 67.88, 225],
    ["TopMetal1", 67.88, 375],
    ["TopMetal1", 67.88, 525],
    ["TopMetal1", 67.88, 675],
    ["TopMetal1", 67.88, 825],
    ["TopMetal1", 143.48, 75],
    ["TopMetal1", 143.48, 225],
    ["TopMetal1", 143.48, 375],
    ["TopMetal1", 143.48, 525],
    ["TopMetal1", 143.48, 675],
    ["TopMetal1", 143.48, 825],
    ["TopMetal1", 219.08, 75],
    ["TopMetal1", 219.08, 225],
    ["TopMetal1", 219.08, 375],
    ["TopMetal1", 219.08, 525],
    ["TopMetal1", 219.08, 675],
    ["TopMetal1", 219.08, 825],
    ["TopMetal1", 294.68, 75],
    ["TopMetal1", 294.68, 225],
    ["TopMetal1", 294.68, 375],
    ["TopMetal1", 294.68, 525],
    ["TopMetal1", 294.68, 675],
    ["TopMetal1", 294.68, 825],
    ["TopMetal1", 370.28, 75],
    ["TopMetal1", 370.28, 225],
    ["TopMetal1", 370.28, 375],
    ["TopMetal1", 370.28, 525],
    ["TopMetal1", 370.28, 675],
    ["TopMetal1", 370.28, 825],
    ["TopMetal1", 445.88, 75],
    ["TopMetal1", 445.88, 225],
    ["TopMetal1", 445.88, 375],
    ["TopMetal1", 445.88, 525],
    ["TopMetal1", 445.88, 675],
    ["TopMetal1", 445.88, 825],
    ["TopMetal1", 521.48, 75],
    ["TopMetal1", 521.48, 225],
    ["TopMetal1", 521.48, 375],
    ["TopMetal1", 521.48, 525],
    ["TopMetal1", 521.48, 675],
    ["TopMetal1", 521.48, 825],
    ["TopMetal1", 597.08, 75],
    ["TopMetal1", 597.08, 225],
    ["TopMetal1", 597.08, 375],
    ["TopMetal1", 597.08, 525],
    ["TopMetal1", 597.08, 675],
    ["TopMetal1", 597.08, 825],
    ["TopMetal1", 597.08, 975],
    ["TopMetal1", 597.08, 1125],
    ["TopMetal1", 597.08, 1275],
    ["TopMetal1", 597.08, 1425],
    ["TopMetal1", 672.68, 75],
    ["TopMetal1", 672.68, 225],
    ["TopMetal1", 672.68, 375],
    ["TopMetal1", 672.68, 525],
    ["TopMetal1", 672.68, 675],
    ["TopMetal1", 672.68, 825],
    ["TopMetal1", 672.68, 975],
    ["TopMetal1", 672.68, 1125],
    ["TopMetal1", 672.68, 1275],
    ["TopMetal1", 672.68, 1425],
    ["TopMetal1", 748.28, 75],
    ["TopMetal1", 748.28, 225],
    ["TopMetal1", 748.28, 375],
    ["TopMetal1", 748.28, 525],
    ["TopMetal1", 748.28, 675],
    ["TopMetal1", 748.28, 825],
    ["TopMetal1", 748.28, 975],
    ["TopMetal1", 748.28, 1125],
    ["TopMetal1", 748.28, 1275],
    ["TopMetal1", 748.28, 1425],
    ["TopMetal1", 823.88, 75],
    ["TopMetal1", 823.88, 225],
    ["TopMetal1", 823.88, 375],
    ["TopMetal1", 823.88, 525],
    ["TopMetal1", 823.88, 675],
    ["TopMetal1", 823.88, 825],
    ["TopMetal1", 823.88, 975],
    ["TopMetal1", 823.88, 1125],
    ["TopMetal1", 823.88, 1275],
    ["TopMetal1", 823.88, 1425],
    ["TopMetal1", 899.48, 75],
    ["TopMetal1", 899.48, 225],
    ["TopMetal1", 899.48, 375],
    ["TopMetal1", 899.48, 525],
    ["TopMetal1", 899.48, 675],
    ["TopMetal1", 899.48, 825],
    ["TopMetal1", 899.48, 975],
    ["TopMetal1", 899.48, 1125],
    ["TopMetal1", 899.48, 1275],
    ["TopMetal1", 899.48, 1425],
    ["TopMetal1", 975.08, 75],
    ["TopMetal1", 975.08, 225],
    ["TopMetal1", 975.08, 375],
    ["TopMetal1", 975.08, 525],
    ["TopMetal1", 975.08, 675],
    ["TopMetal1", 975.08, 825],
    ["TopMetal1", 975.08, 975],
    ["TopMetal1", 975.08, 1125],
    ["TopMetal1", 975.08, 1275],
    ["TopMetal1", 975.08, 1425],
    ["TopMetal1", 1050.68, 75],
    ["TopMetal1", 1050.68, 225],
    ["TopMetal1", 1050.68, 375],
    ["TopMetal1", 1050.68, 525],
    ["TopMetal1", 1050.68, 675],
    ["TopMetal1", 1050.68, 825],
    ["TopMetal1", 1050.68, 975],
    ["TopMetal1", 1050.68, 1125],
    ["TopMetal1", 1050.68, 1275],
    ["TopMetal1", 1050.68, 1425],
    ["TopMetal1", 1126.28, 75],
    ["TopMetal1", 1126.28, 225],
    ["TopMetal1", 1126.28, 375],
    ["TopMetal1", 1126.28, 525],
    ["TopMetal1", 1126.28, 675],
    ["TopMetal1", 1126.28, 825],
    ["TopMetal1", 1126.28, 975],
    ["TopMetal1", 1126.28, 1125],
    ["TopMetal1", 1126.28, 1275],
    ["TopMetal1", 1126.28, 1425],
    ["TopMetal1", 1201.88, 75],
    ["TopMetal1", 1201.88, 225],
    ["TopMetal1", 1201.88, 375],
    ["TopMetal1", 1201.88, 525],
    ["TopMetal1", 1201.88, 675],
    ["TopMetal1", 1201.88, 825],
    ["TopMetal1", 1201.88, 975],
    ["TopMetal1", 1201.88, 1125],
    ["TopMetal1", 1201.88, 1275],
    ["TopMetal1", 1201.88, 1425],
    ["TopMetal1", 1277.48, 75],
    ["TopMetal1", 1277.48, 225],
    ["TopMetal1", 1277.48, 375],
    ["TopMetal1", 1277.48, 525],
    ["TopMetal1", 1277.48, 675],
    ["TopMetal1", 1277.48, 825],
    ["TopMetal1", 1277.48, 975],
    ["TopMetal1", 1277.48, 1125],
    ["TopMetal1", 1277.48, 1275],
    ["TopMetal1", 1277.48, 1425],
    ["TopMetal1", 1353.08, 75],
    ["TopMetal1", 1353.08, 225],
    ["TopMetal1", 1353.08, 375],
    ["TopMetal1", 1353.08, 525],
    ["TopMetal1", 1353.08, 675],
    ["TopMetal1", 1353.08, 825],
    ["TopMetal1", 1353.08, 975],
    ["TopMetal1", 1353.08, 1125],
    ["TopMetal1", 1353.08, 1275],
    ["TopMetal1", 1353.08, 1425],
    ["TopMetal1", 1428.68, 75],
    ["TopMetal1", 1428.68, 225],
    ["TopMetal1", 1428.68, 375],
    ["TopMetal1", 1428.68, 525],
    ["TopMetal1", 1428.68, 675],
    ["TopMetal1", 1428.68, 825],
    ["TopMetal1", 1428.68, 975],
    ["TopMetal1", 1428.68, 1125],
    ["TopMetal1", 1428.68, 1275],
    ["TopMetal1", 1428.68, 1425],
    ["TopMetal1", 1504.28, 75],
    ["TopMetal1", 1504.28, 225],
    ["TopMetal1", 1504.28, 375],
    ["TopMetal1", 1504.28, 525],
    ["TopMetal1", 1504.28, 675],
    ["TopMetal1", 1504.28, 825],
    ["TopMetal1", 1504.28, 975],
    ["TopMetal1", 1504.28, 1125],
    ["TopMetal1", 1504.28, 1275],
    ["TopMetal1", 1504.28, 1425],
    ["TopMetal1", 1579.88, 75],
    ["TopMetal1", 1579.88, 225],
    ["TopMetal1", 1579.88, 375],
    ["TopMetal1", 1579.88, 525],
    ["TopMetal1", 1579.88, 675],
    ["TopMetal1", 1579.88, 825],
    ["TopMetal1", 1579.88, 975],
    ["TopMetal1", 1579.88, 1125],
    ["TopMetal1", 1579.88, 1275],
    ["TopMetal1", 1579.88, 1425],
]
VSS = [
    ["TopMetal1", 30.08, 85],
    ["TopMetal1", 30.08, 235],
    ["TopMetal1", 30.08, 385],
    ["TopMetal1", 30.08, 535],
    ["TopMetal1", 30.08, 685],
    ["TopMetal1", 30.08, 835],
    ["TopMetal1", 105.68, 85],
    ["TopMetal1", 105.68, 235],
    ["TopMetal1", 105.68, 385],
    ["TopMetal1", 105.68, 535],
    ["TopMetal1", 105.68, 685],
    ["TopMetal1", 105.68, 835],
    ["TopMetal1", 181.28, 85],
    ["TopMetal1", 181.28, 235],
    ["TopMetal1", 181.28, 385],
    ["TopMetal1", 181.28, 535],
    ["TopMetal1", 181.28, 685],
    ["TopMetal1", 181.28, 835],
    ["TopMetal1", 256.88, 85],
    ["TopMetal1", 256.88, 235],
    ["TopMetal1", 256.88, 385],
    ["TopMetal1", 256.88, 535],
    ["TopMetal1", 256.88, 685],
    ["TopMetal1", 256.88, 835],
    ["TopMetal1", 332.48, 85],
    ["TopMetal1", 332.48, 235],
    ["TopMetal1", 332.48, 385],
    ["TopMetal1", 332.48, 535],
    ["TopMetal1", 332.48, 685],
    ["TopMetal1", 332.48, 835],
    ["TopMetal1", 408.08, 85],
    ["TopMetal1", 408.08, 235],
    ["TopMetal1", 408.08, 385],
    ["TopMetal1", 408.08, 535],
    ["TopMetal1", 408.08, 685],
    ["TopMetal1", 408.08, 835],
    ["TopMetal1", 483.68, 85],
    ["TopMetal1", 483.68, 235],
    ["TopMetal1", 483.68, 385],
    ["TopMetal1", 483.68, 535],
    ["TopMetal1", 483.68, 685],
    ["TopMetal1", 483.68, 835],
    ["TopMetal1", 559.28, 85],
    ["TopMetal1", 559.28, 235],
    ["TopMetal1", 559.28, 385],
    ["TopMetal1", 559.28, 535],
    ["TopMetal1", 559.28, 685],
    ["TopMetal1", 559.28, 835],
    ["TopMetal1", 559.28, 985],
    ["TopMetal1", 559.28, 1135],
    ["TopMetal1", 559.28, 1285],
    ["TopMetal1", 559.28, 1435],
    ["TopMetal1", 634.88, 85],
    ["TopMetal1", 634.88, 235],
    ["TopMetal1", 634.88, 385],
    ["TopMetal1", 634.88, 535],
    ["TopMetal1", 634.88, 685],
    ["TopMetal1", 634.88, 835],
    ["TopMetal1", 634.88, 985],
    ["TopMetal1", 634.88, 1135],
    ["TopMetal1", 634.88, 1285],
    ["TopMetal1", 634.88, 1435],
    ["TopMetal1", 710.48, 85],
    ["TopMetal1", 710.48, 235],
    ["TopMetal1", 710.48, 385],
    ["TopMetal1", 710.48, 535],
    ["TopMetal1", 710.48, 685],
    ["TopMetal1", 710.48, 835],
    ["TopMetal1", 710.48, 985],
    ["TopMetal1", 710.48, 1135],
    ["TopMetal1", 710.48, 1285],
    ["TopMetal1", 710.48, 1435],
    ["TopMetal1", 786.08, 85],
    ["TopMetal1", 786.08, 235],
    ["TopMetal1", 786.08, 385],
    ["TopMetal1", 786.08, 535],
    ["TopMetal1", 786.08, 685],
    ["TopMetal1", 786.08, 835],
    ["TopMetal1", 786.08, 985],
    ["TopMetal1", 786.08, 1135],
    ["TopMetal1", 786.08, 1285],
    ["TopMetal1", 786.08, 1435],
    ["TopMetal1", 861.68, 85],
    ["TopMetal1", 861.68, 235],
    ["TopMetal1", 861.68, 385],
    ["TopMetal1", 861.68, 535],
    ["TopMetal1", 861.68, 685],
    ["TopMetal1", 861.68, 835],
    ["TopMetal1", 861.68, 985],
    ["TopMetal1", 861.68, 1135],
    ["TopMetal1", 861.68, 1285],
    ["TopMetal1", 861.68, 1435],
    ["TopMetal1", 937.28, 85],
    ["TopMetal1", 937.28, 235],
    ["TopMetal1", 937.28, 385],
    ["TopMetal1", 937.28, 535],
    ["TopMetal1", 937.28, 685],
    ["TopMetal1", 937.28, 835],
    ["TopMetal1", 937.28, 985],
    ["TopMetal1", 937.28, 1135],
    ["TopMetal1", 937.28, 1285],
    ["TopMetal1", 937.28, 1435],
    ["TopMetal1", 1012.88, 85],
    ["TopMetal1", 1012.88, 235],
    ["TopMetal1", 1012.88, 385],
    ["TopMetal1", 1012.88, 535],
    ["TopMetal1", 1012.88, 685],
    ["TopMetal1", 1012.88, 835],
    ["TopMetal1", 1012.88, 985],
    ["TopMetal1", 1012.88, 1135],
    ["TopMetal1", 1012.88, 1285],
    ["TopMetal1", 1012.88, 1435],
    ["TopMetal1", 1088.48, 85],
    ["TopMetal1", 1088.48, 235],
    ["TopMetal1", 1088.48, 385],
    ["TopMetal1", 1088.48, 535],
    ["TopMetal1", 1088.48, 685],
    ["TopMetal1", 1088.48, 835],
    ["TopMetal1", 1088.48, 985],
    ["TopMetal1", 1088.48, 1135],
    ["TopMetal1", 1088.48, 1285],
    ["TopMetal1", 1088.48, 1435],
    ["TopMetal1", 1164.08, 85],
    ["TopMetal1", 1164.08, 235],
    ["TopMetal1", 1164.08, 385],
    ["TopMetal1", 1164.08, 535],
    ["TopMetal1", 1164.08, 685],
    ["TopMetal1", 1164.08, 835],
    ["TopMetal1", 1164.08, 985],
    ["TopMetal1", 1164.08, 1135],
    ["TopMetal1", 1164.08, 1285],
    ["TopMetal1", 1164.08, 1435],
    ["TopMetal1", 1239.68, 85],
    ["TopMetal1", 1239.68, 235],
    ["TopMetal1", 1239.68, 385],
    ["TopMetal1", 1239.68, 535],
    ["TopMetal1", 1239.68, 685],
    ["TopMetal1", 1239.68, 835],
    ["TopMetal1", 1239.68, 985],
    ["TopMetal1", 1239.68, 1135],
    ["TopMetal1", 1239.68, 1285],
    ["TopMetal1", 1239.68, 1435],
    ["TopMetal1", 1315.28, 85],
    ["TopMetal1", 1315.28, 235],
    ["TopMetal1", 1315.28, 385],
    ["TopMetal1", 1315.28, 535],
    ["TopMetal1", 1315.28, 685],
    ["TopMetal1", 1315.28, 835],
    ["TopMetal1", 1315.28, 985],
    ["TopMetal1", 1315.28, 1135],
    ["TopMetal1", 1315.28, 1285],
    ["TopMetal1", 1315.28, 1435],
    ["TopMetal1", 1390.88, 85],
    ["TopMetal1", 1390.88, 235],
    ["TopMetal1", 1390.88, 385],
    ["TopMetal1", 1390.88, 535],
    ["TopMetal1", 1390.88, 685],
    ["TopMetal1", 1390.88, 835],
    ["TopMetal1", 1390.88, 985],
    ["TopMetal1", 1390.88, 1135],
    ["TopMetal1", 1390.88, 1285],
    ["TopMetal1", 1390.88, 1435],
    ["TopMetal1", 1466.48, 85],
    ["TopMetal1", 1466.48, 235],
    ["TopMetal1", 1466.48, 385],
    ["TopMetal1", 1466.48, 535],
    ["TopMetal1", 1466.48, 685],
    ["TopMetal1", 1466.48, 835],
    ["TopMetal1", 1466.48, 985],
    ["TopMetal1", 1466.48, 1135],
    ["TopMetal1", 1466.48, 1285],
    ["TopMetal1", 1466.48, 1435],
    ["TopMetal1", 1542.08, 85],
    ["TopMetal1", 1542.08, 235],
    ["TopMetal1", 1542.08, 385],
    ["TopMetal1", 1542.08, 535],
    ["TopMetal1", 1542.08, 685],
    ["TopMetal1", 1542.08, 835],
    ["TopMetal1", 1542.08, 985],
    ["TopMetal1", 1542.08, 1135],
    ["TopMetal1", 1542.08, 1285],
    ["TopMetal1", 1542.08, 1435],
]
# end of feed points
