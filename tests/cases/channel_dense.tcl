# Channel blockages that let the placer fill the channels
foreach blockage [$block getBlockages] {
    $blockage setMaxDensity 100
}
