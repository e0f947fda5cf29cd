# Picture of a placed lane from its DEF, cells without the supply rails
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(LANE_DEF)
# Instances are not drawn above about 0.27 um a pixel, and the file must stay under 300 KB
save_image -resolution 0.27 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
