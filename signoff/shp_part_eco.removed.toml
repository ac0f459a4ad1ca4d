# Written by make eco-part-except from the ECO stage's list of removed cells
[frozen]
except = [
    "_39744_",
    "_50031_",
    "_50033_",
    "_50034_",
    "_50035_",
    "_50036_",
    "_50037_",
    "_50038_",
    "_50039_",
    "_50040_",
    "_50041_",
    "_50042_",
    "_65909_",
    "_65910_",
    "_65911_",
    "_65912_",
    "_65913_",
    "_65914_",
    "_65915_",
    "_65916_",
    "_65917_",
    "_65918_",
    "_65919_",
    "_65921_",
    "_65922_",
    "_65923_",
    "_65924_",
    "_65925_",
    "_65926_",
    "_65927_",
    "_65928_",
    "_65929_",
    "_65930_",
    "_65931_",
    "_65932_",
    "_65933_",
    "_65934_",
    "_65935_",
    "_65936_",
    "_65937_",
    "_65938_",
    "_65939_",
    "_65950_",
    "_65957_",
    "_65959_",
    "_65960_",
    "_65962_",
    "_65964_",
    "_65965_",
    "_65968_",
    "_65969_",
    "_65971_",
    "_65972_",
    "_65973_",
    "_65974_",
    "_65976_",
    "_65980_",
    "_65982_",
    "_65983_",
    "_65984_",
    "_65988_",
    "_65989_",
    "_65990_",
    "_65991_",
    "_65993_",
    "_65994_",
    "_65995_",
    "_65996_",
    "_65998_",
    "_65999_",
    "_66000_",
    "_66001_",
    "_66002_",
    "_66003_",
    "_66005_",
    "_66007_",
    "_66010_",
    "_66011_",
    "_66012_",
    "_66013_",
    "_66016_",
    "_66017_",
    "_66018_",
    "_66019_",
    "_66020_",
    "_66021_",
    "_66022_",
    "_66023_",
    "_66024_",
    "_66025_",
    "_66026_",
    "_66027_",
    "_66036_",
    "_66037_",
    "_66038_",
    "_66039_",
    "_66040_",
    "_66041_",
    "_66042_",
    "_66043_",
    "_66044_",
    "_66045_",
    "_66046_",
    "_66047_",
    "_66048_",
    "_66049_",
    "_66050_",
    "_66051_",
    "_66052_",
    "_66053_",
    "_66054_",
    "_66055_",
    "_66056_",
    "_66057_",
    "_66058_",
    "_66059_",
    "_66060_",
    "_66061_",
    "_66062_",
    "_66063_",
    "_66064_",
    "_66065_",
    "_66066_",
    "_66067_",
    "_66068_",
    "_66069_",
    "_66070_",
    "_66071_",
    "_66072_",
    "_66073_",
    "_66074_",
    "_66075_",
    "_66076_",
    "_66077_",
    "_66078_",
    "_66079_",
    "_66080_",
    "_66081_",
    "_66083_",
    "_66084_",
    "_66085_",
    "_66086_",
    "_66118_",
    "_66119_",
    "_66120_",
    "_66500_",
    "_66638_",
    "_66639_",
    "_66640_",
    "_66660_",
    "_66676_",
    "_66677_",
    "_66695_",
    "_66696_",
    "_66697_",
    "_66698_",
    "_66699_",
    "_66700_",
    "_66702_",
    "_66703_",
    "_66704_",
    "_66705_",
    "_66706_",
    "_66707_",
    "_66708_",
    "_66709_",
    "_66710_",
    "_66711_",
    "_66712_",
    "_66713_",
    "_66714_",
    "_66715_",
    "_66716_",
    "_66717_",
    "_66718_",
    "_66719_",
    "_66720_",
    "_66721_",
    "_66722_",
    "_66723_",
    "_66724_",
    "_66725_",
    "_66726_",
    "_66727_",
    "_66728_",
    "_66729_",
    "_66730_",
    "_66733_",
    "_66734_",
    "_66735_",
    "_66736_",
    "_66737_",
    "_66738_",
    "_66739_",
    "_66740_",
    "_66741_",
    "_66742_",
    "_66743_",
    "_66744_",
    "_66745_",
    "_66746_",
    "_66747_",
    "_66748_",
    "_66749_",
    "_66750_",
    "_66751_",
    "_66752_",
    "_66753_",
    "_66754_",
    "_66755_",
    "_66756_",
    "_66788_",
    "_67064_",
    "_67084_",
    "_67085_",
    "_67101_",
    "_67102_",
    "_67125_",
    "_67126_",
    "_67181_",
    "_67182_",
    "_67183_",
    "_67184_",
    "_67185_",
    "_67186_",
    "_67187_",
    "_67188_",
    "_67189_",
    "_67190_",
    "_67191_",
    "_67192_",
    "_67193_",
    "_67194_",
    "_67196_",
    "_67197_",
    "_67198_",
    "_67199_",
    "_67200_",
    "_67201_",
    "_67202_",
    "_67203_",
    "_67204_",
    "_67205_",
    "_67206_",
    "_67207_",
    "_67208_",
    "_67209_",
    "_67210_",
    "_67211_",
    "_67212_",
    "_67213_",
    "_67214_",
    "_67215_",
    "_67216_",
    "_67217_",
    "_67218_",
    "_67219_",
    "_67220_",
    "_67221_",
    "_67231_",
    "_67232_",
    "_67233_",
    "_67236_",
    "_67243_",
    "_67247_",
    "_67248_",
    "_67249_",
    "_67251_",
    "_67256_",
    "_67258_",
    "_67259_",
    "_67260_",
    "_67264_",
    "_67265_",
    "_67266_",
    "_67268_",
    "_67269_",
    "_67270_",
    "_67271_",
    "_67272_",
    "_67273_",
    "_67274_",
    "_67275_",
    "_67276_",
    "_67277_",
    "_67278_",
    "_67282_",
    "_67283_",
    "_67284_",
    "_67287_",
    "_67288_",
    "_67289_",
    "_67290_",
    "_67293_",
    "_67296_",
    "_67297_",
    "_67298_",
    "_67299_",
    "_67300_",
    "_67301_",
    "_67351_",
    "_67352_",
    "_67353_",
    "_67354_",
    "_67355_",
    "_67356_",
    "_67359_",
    "_67360_",
    "_67361_",
    "_67364_",
    "_67365_",
    "_67530_",
    "_67531_",
    "_67532_",
    "_67741_",
    "_67742_",
    "_67743_",
    "_67760_",
    "_67761_",
    "_67784_",
    "_67785_",
    "_68111_",
    "_68112_",
    "_68113_",
    "_68114_",
    "_68115_",
    "_68116_",
    "_68117_",
    "_68118_",
    "_68119_",
    "_68120_",
    "_68121_",
    "_68122_",
    "_68123_",
    "_68124_",
    "_68125_",
    "_68126_",
    "_68127_",
    "_68128_",
    "_68129_",
    "_68130_",
    "_68131_",
    "_68132_",
    "_68133_",
    "_68134_",
    "_68135_",
    "_68136_",
    "_68137_",
    "_68138_",
    "_68139_",
    "_68140_",
    "_68141_",
    "_68142_",
    "_68143_",
    "_68144_",
    "_68145_",
    "_68146_",
    "_68147_",
    "_68148_",
    "_68150_",
    "_68151_",
    "_68152_",
    "_68156_",
    "_68158_",
    "_68159_",
    "_68161_",
    "_68167_",
    "_68168_",
    "_68170_",
    "_68174_",
    "_68176_",
    "_68177_",
    "_68178_",
    "_68181_",
    "_68182_",
    "_68183_",
    "_68184_",
    "_68186_",
    "_68187_",
    "_68188_",
    "_68189_",
    "_68190_",
    "_68191_",
    "_68192_",
    "_68194_",
    "_68195_",
    "_68196_",
    "_68197_",
    "_68198_",
    "_68201_",
    "_68202_",
    "_68203_",
    "_68204_",
    "_68207_",
    "_68208_",
    "_68209_",
    "_68210_",
    "_68211_",
    "_68214_",
    "_68216_",
    "_68217_",
    "_68218_",
    "_68219_",
    "_68220_",
    "_68221_",
    "_68222_",
    "_68224_",
    "_68225_",
    "_68226_",
    "_68227_",
    "_68228_",
    "_68229_",
    "_68230_",
    "_68239_",
    "_68240_",
    "_68420_",
    "_68445_",
    "_68446_",
    "_68462_",
    "_68463_",
    "_68479_",
    "rebuffer6144",
    "rebuffer7177",
    "remap13902",
    "remap14079",
    "remap14128",
    "remap14129",
    "remap14151",
]
