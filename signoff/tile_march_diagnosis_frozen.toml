# Written by scripts/frozen_except.py from the ECO's record of the cells it
# took out and put in; regenerated with make md-frozen.
[frozen]
start = "build/tile/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "_37602_",
  "_37664_",
  "_37873_",
  "_37937_",
  "_38065_",
  "_38124_",
  "_38449_",
  "_38670_",
  "_38692_",
  "_49219_",
  "_49220_",
  "_49221_",
  "_49222_",
  "_49223_",
  "_49224_",
  "_49225_",
  "_49226_",
  "_49227_",
  "_49228_",
  "_49229_",
  "_49230_",
  "_49231_",
  "_49232_",
  "_49233_",
  "_49401_",
  "_49433_",
  "_49434_",
  "_49435_",
  "_49438_",
  "_49439_",
  "_49440_",
  "_62006_",
  "_62030_",
  "_62031_",
  "_62032_",
  "_62033_",
  "_62034_",
  "_62035_",
  "_62036_",
  "_62037_",
  "_62038_",
  "_62039_",
  "_62040_",
  "_62041_",
  "_62042_",
  "_62043_",
  "_62044_",
  "_62045_",
  "_62046_",
  "_62047_",
  "_62048_",
  "_62049_",
  "_62050_",
  "_62051_",
  "_62052_",
  "_62053_",
  "_62054_",
  "_62055_",
  "_62056_",
  "_62057_",
  "_62058_",
  "_62059_",
  "_62060_",
  "_62061_",
  "_62062_",
  "_62063_",
  "_62064_",
  "_62065_",
  "_62066_",
  "_62067_",
  "_62068_",
  "_62069_",
  "_62070_",
  "_62071_",
  "_62072_",
  "_62073_",
  "_62074_",
  "_62075_",
  "_62076_",
  "_62077_",
  "_62078_",
  "_62079_",
  "_62080_",
  "_62081_",
  "_62082_",
  "_62083_",
  "_62084_",
  "_62085_",
  "_62086_",
  "_62087_",
  "_62088_",
  "_62089_",
  "_62090_",
  "_62091_",
  "_62092_",
  "_62093_",
  "_62094_",
  "_62095_",
  "_62096_",
  "_62097_",
  "_62098_",
  "_62099_",
  "_62100_",
  "_62101_",
  "_62102_",
  "_62103_",
  "_62104_",
  "_62105_",
  "_62106_",
  "_62107_",
  "_62108_",
  "_62109_",
  "_62110_",
  "_62111_",
  "_62112_",
  "_62113_",
  "_62114_",
  "_62115_",
  "_62116_",
  "_62117_",
  "_62118_",
  "_62119_",
  "_62120_",
  "_62121_",
  "_62122_",
  "_62123_",
  "_62124_",
  "_62125_",
  "_62126_",
  "_62127_",
  "_62128_",
  "_62129_",
  "_62130_",
  "_62131_",
  "_62132_",
  "_62133_",
  "_62134_",
  "_62135_",
  "_62136_",
  "_62137_",
  "_62138_",
  "_62139_",
  "_62140_",
  "_62141_",
  "_62142_",
  "_62143_",
  "_62144_",
  "_62145_",
  "_62146_",
  "_62147_",
  "_62148_",
  "_62149_",
  "_62150_",
  "_62151_",
  "_62152_",
  "_62153_",
  "_62154_",
  "_62155_",
  "_62156_",
  "_62157_",
  "_62158_",
  "_62159_",
  "_62160_",
  "_62161_",
  "_62162_",
  "_62163_",
  "_62164_",
  "_62165_",
  "_62166_",
  "_62167_",
  "_62168_",
  "_62169_",
  "_62170_",
  "_62171_",
  "_62172_",
  "_62173_",
  "_62174_",
  "_62175_",
  "_62176_",
  "_62177_",
  "_62178_",
  "_62179_",
  "_62180_",
  "_62181_",
  "_62182_",
  "_62183_",
  "_62184_",
  "_62185_",
  "_62186_",
  "_62187_",
  "_62188_",
  "_62189_",
  "_62190_",
  "_62191_",
  "_62192_",
  "_62193_",
  "_62194_",
  "_62195_",
  "_62196_",
  "_62197_",
  "_62198_",
  "_62199_",
  "_62200_",
  "_62201_",
  "_62202_",
  "_62203_",
  "_62204_",
  "_62205_",
  "_62206_",
  "_62207_",
  "_62208_",
  "_62209_",
  "_62210_",
  "_62211_",
  "_62212_",
  "_62213_",
  "_62214_",
  "_62215_",
  "_62216_",
  "_62217_",
  "_62218_",
  "_62219_",
  "_62220_",
  "_62221_",
  "_62222_",
  "_62223_",
  "_62224_",
  "_62225_",
  "_62226_",
  "_62227_",
  "_62228_",
  "_62229_",
  "_62230_",
  "_62231_",
  "_62232_",
  "_62233_",
  "_62234_",
  "_62235_",
  "_62236_",
  "_62237_",
  "_62238_",
  "_62239_",
  "_62240_",
  "_62241_",
  "_62242_",
  "_62243_",
  "_62244_",
  "_62245_",
  "_62246_",
  "_62247_",
  "_62248_",
  "_62249_",
  "_62250_",
  "_62251_",
  "_62252_",
  "_62253_",
  "_62254_",
  "_62255_",
  "_62256_",
  "_62257_",
  "_62258_",
  "_62259_",
  "_62260_",
  "_62261_",
  "_62262_",
  "_62263_",
  "_62264_",
  "_62265_",
  "_62266_",
  "_62267_",
  "_62268_",
  "_62269_",
  "_62270_",
  "_62271_",
  "_62272_",
  "_62273_",
  "_62274_",
  "_62275_",
  "_62276_",
  "_62277_",
  "_62278_",
  "_62279_",
  "_62280_",
  "_62281_",
  "_62282_",
  "_62283_",
  "_62284_",
  "_62285_",
  "_62286_",
  "_62287_",
  "_62288_",
  "_62289_",
  "_62290_",
  "_62291_",
  "_62292_",
  "_62293_",
  "_62294_",
  "_62295_",
  "_62296_",
  "_62297_",
  "_62298_",
  "_62299_",
  "_62300_",
  "_62301_",
  "_62302_",
  "_62303_",
  "_62304_",
  "_62305_",
  "_62306_",
  "_62307_",
  "_62308_",
  "_62309_",
  "_62310_",
  "_62311_",
  "_62312_",
  "_62313_",
  "_62314_",
  "_62315_",
  "_62316_",
  "_62317_",
  "_62318_",
  "_62319_",
  "_62320_",
  "_62321_",
  "_62322_",
  "_62323_",
  "_62324_",
  "_62325_",
  "_62326_",
  "_62327_",
  "_62328_",
  "_62329_",
  "_62330_",
  "_62331_",
  "_62332_",
  "_62333_",
  "_62334_",
  "_62335_",
  "_62336_",
  "_62337_",
  "_62338_",
  "_62339_",
  "_62340_",
  "_62341_",
  "_62342_",
  "_62343_",
  "_62344_",
  "_62345_",
  "_62346_",
  "_62347_",
  "_62348_",
  "_62349_",
  "_62350_",
  "_62351_",
  "_62352_",
  "_62353_",
  "_62354_",
  "_62355_",
  "_62356_",
  "_62357_",
  "_62358_",
  "_62359_",
  "_62360_",
  "_62361_",
  "_62362_",
  "_62363_",
  "_62364_",
  "_62365_",
  "_62366_",
  "_62367_",
  "_62368_",
  "_62369_",
  "_62370_",
  "_62371_",
  "_62372_",
  "_62373_",
  "_62374_",
  "_62375_",
  "_62376_",
  "_62377_",
  "_62378_",
  "_62379_",
  "_62380_",
  "_62381_",
  "_62382_",
  "_62383_",
  "_62384_",
  "_62385_",
  "_62386_",
  "_62387_",
  "_62388_",
  "_62389_",
  "_62390_",
  "_62391_",
  "_62392_",
  "_62393_",
  "_62394_",
  "_62395_",
  "_62396_",
  "_62397_",
  "_62398_",
  "_62399_",
  "_62400_",
  "_62401_",
  "_62402_",
  "_62403_",
  "_62404_",
  "_62405_",
  "_62406_",
  "_62407_",
  "_62408_",
  "_62409_",
  "_62410_",
  "_62411_",
  "_62412_",
  "_62413_",
  "_62414_",
  "_62415_",
  "_62416_",
  "_62417_",
  "_62418_",
  "_62419_",
  "_62420_",
  "_62421_",
  "_62422_",
  "_62423_",
  "_62424_",
  "_62425_",
  "_62426_",
  "_62427_",
  "rebuffer1375",
  "rebuffer1386",
  "rebuffer2067",
  "rebuffer2143",
  "rebuffer2144",
  "rebuffer2875",
  "rebuffer329",
  "u_bist.failed$_DFFE_PP_",
  "u_bist.sram_failed[0]$_DFF_P_",
  "u_bist.sram_failed[1]$_DFF_P_",
  "u_bist.sram_failed[2]$_DFF_P_",
  "u_bist.sram_failed[3]$_DFF_P_",
  "u_bist.sram_failed[4]$_DFF_P_",
  "u_bist.sram_failed[5]$_DFF_P_",
]
reason = "the ECO removes 437 gates that drive nothing after the change and the 1 registers that the patch drops; the clock tree loses those registers and gains 6 new ones as sinks"
