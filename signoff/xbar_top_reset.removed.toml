# written by make from the patch stage's report
[frozen]
except = [
  "_25721_",
  "_25722_",
  "_25723_",
  "_25724_",
  "_25725_",
  "_25726_",
  "_25727_",
  "_25728_",
  "_25729_",
  "_25730_",
  "_25731_",
  "_25732_",
  "_25733_",
  "_25734_",
  "_25735_",
  "_25736_",
  "_25737_",
  "_25738_",
  "_25739_",
  "_25740_",
  "_25741_",
  "_25742_",
  "_25743_",
  "_25744_",
  "_25745_",
  "_25746_",
  "_25747_",
  "_25748_",
  "_25749_",
  "_25750_",
  "_25751_",
  "_25752_",
  "_25753_",
  "_25754_",
  "_25755_",
  "_25756_",
  "_25757_",
  "_25758_",
  "_25759_",
  "_25760_",
  "_25761_",
  "_25762_",
  "_25763_",
  "_25764_",
  "_25765_",
  "_25766_",
  "_25767_",
  "_25768_",
  "_25769_",
  "_25770_",
  "_25771_",
  "_25772_",
  "_25773_",
  "_25774_",
  "_25775_",
  "_25776_",
  "_25777_",
  "_25778_",
  "_25779_",
  "_25780_",
  "_25781_",
  "_25782_",
  "_25783_",
  "_25784_",
  "_25785_",
  "_25786_",
  "_25787_",
  "_25788_",
  "_25789_",
  "_25790_",
  "_25791_",
  "_25792_",
  "_25793_",
  "_25794_",
  "_25795_",
  "_25796_",
  "_25797_",
  "_25798_",
  "_25799_",
  "_25800_",
  "_25801_",
  "_25802_",
  "_25803_",
  "_25804_",
  "_25805_",
  "_25806_",
  "_25807_",
  "_25808_",
  "_25809_",
  "_25810_",
  "_25811_",
  "_25812_",
  "_25813_",
  "_25814_",
  "_25815_",
  "_25816_",
  "_25817_",
  "_25818_",
  "_25820_",
  "_25821_",
  "_25822_",
  "_25823_",
  "_25824_",
  "_25825_",
  "_25826_",
  "_25827_",
  "_25828_",
  "_25829_",
  "_25830_",
  "_25831_",
  "_25832_",
  "_25833_",
  "_25835_",
  "_25836_",
  "_25837_",
  "_25838_",
  "_25839_",
  "_25840_",
  "_25841_",
  "_25842_",
  "_25843_",
  "_25844_",
  "_25845_",
  "_25846_",
  "_25847_",
  "_25848_",
  "_25992_",
  "_25993_",
  "_25994_",
  "_25995_",
  "_25996_",
  "_25997_",
  "_25998_",
  "_25999_",
  "_26000_",
  "_26001_",
  "_26002_",
  "_26003_",
  "_26004_",
  "_26005_",
  "_26007_",
  "_26008_",
  "_26009_",
  "_26010_",
  "_26011_",
  "_26012_",
  "_26013_",
  "_26014_",
  "_26015_",
  "_26016_",
  "_26017_",
  "_26018_",
  "_26019_",
  "_26020_",
  "_26022_",
  "_26023_",
  "_26024_",
  "_26025_",
  "_26026_",
  "_26027_",
  "_26028_",
  "_26029_",
  "_26030_",
  "_26031_",
  "_26032_",
  "_26033_",
  "_26034_",
  "_26035_",
  "_26037_",
  "_26038_",
  "_26039_",
  "_26040_",
  "_26041_",
  "_26042_",
  "_26043_",
  "_26044_",
  "_26045_",
  "_26046_",
  "_26047_",
  "_26048_",
  "_26049_",
  "_26050_",
  "_26052_",
  "_26053_",
  "_26054_",
  "_26055_",
  "_26056_",
  "_26057_",
  "_26058_",
  "_26059_",
  "_26060_",
  "_26061_",
  "_26062_",
  "_26063_",
  "_26064_",
  "_26065_",
  "_26067_",
  "_26068_",
  "_26069_",
  "_26070_",
  "_26071_",
  "_26072_",
  "_26073_",
  "_26074_",
  "_26075_",
  "_26076_",
  "_26077_",
  "_26078_",
  "_26079_",
  "_26080_",
  "_26082_",
  "_26083_",
  "_26084_",
  "_26085_",
  "_26086_",
  "_26087_",
  "_26088_",
  "_26089_",
  "_26090_",
  "_26091_",
  "_26092_",
  "_26093_",
  "_26094_",
  "_26095_",
  "_26097_",
  "_26098_",
  "_26099_",
  "_26100_",
  "_26101_",
  "_26102_",
  "_26103_",
  "_26104_",
  "_26105_",
  "_26106_",
  "_26107_",
  "_26108_",
  "_26109_",
  "_26110_",
  "_26112_",
  "_26113_",
  "_26114_",
  "_26115_",
  "_26116_",
  "_26117_",
  "_26118_",
  "_26119_",
  "_26120_",
  "_26121_",
  "_26122_",
  "_26123_",
  "_26124_",
  "_26125_",
  "_26126_",
  "_26127_",
  "_26128_",
  "_26129_",
  "_26130_",
  "_26131_",
  "_26132_",
  "_26133_",
  "_26134_",
  "_26135_",
  "_26136_",
  "_26137_",
  "_26138_",
  "_26139_",
  "_26141_",
  "_26142_",
  "_26143_",
  "_26144_",
  "_26145_",
  "_26146_",
  "_26147_",
  "_26148_",
  "_26149_",
  "_26150_",
  "_26151_",
  "_26152_",
  "_26153_",
  "_26154_",
  "_26156_",
  "_26157_",
  "_26158_",
  "_26159_",
  "_26160_",
  "_26161_",
  "_26162_",
  "_26163_",
  "_26164_",
  "_26165_",
  "_26166_",
  "_26169_",
  "_26170_",
  "_26173_",
  "_26175_",
  "_26176_",
  "_26187_",
  "_26188_",
  "_26189_",
  "_26190_",
  "_26191_",
  "_26192_",
  "_26193_",
  "_26234_",
  "_26235_",
  "_26315_",
  "_26316_",
  "_26317_",
  "_26319_",
  "_26320_",
  "_26321_",
  "_26322_",
  "_26323_",
  "_26324_",
  "_26325_",
  "_26326_",
  "_26327_",
  "_26328_",
  "_26329_",
  "_26330_",
  "_26331_",
  "_26332_",
  "_26333_",
  "_26334_",
  "_26335_",
  "_26336_",
  "_26337_",
  "_26338_",
  "_26339_",
  "_26340_",
  "_26341_",
  "_26342_",
  "_26343_",
  "_26344_",
  "_26345_",
  "_26346_",
  "_26348_",
  "_26349_",
  "_26350_",
  "_26351_",
  "_26359_",
  "_26360_",
  "_26361_",
  "_26362_",
  "_26363_",
  "_26364_",
  "_26365_",
  "_26366_",
  "_26367_",
  "_26368_",
  "_26370_",
  "_26371_",
  "_26372_",
  "_26380_",
  "_26381_",
  "_26382_",
  "_26383_",
  "_26384_",
  "_26385_",
  "_26386_",
  "_26394_",
  "_26395_",
  "_26396_",
  "_26397_",
  "_26399_",
  "_26400_",
  "_26401_",
  "_26402_",
  "_26403_",
  "_26404_",
  "_26405_",
  "_26406_",
  "_26407_",
  "_26408_",
  "_26409_",
  "_26410_",
  "_26411_",
  "_26412_",
  "_26413_",
  "_26414_",
  "_26415_",
  "_26416_",
  "_26417_",
  "_26418_",
  "_26419_",
  "_26420_",
  "_26421_",
  "_26422_",
  "_26423_",
  "_26424_",
  "_26425_",
  "_26426_",
  "_26428_",
  "_26429_",
  "_26430_",
  "_26431_",
  "_26432_",
  "_26433_",
  "_26469_",
  "_26470_",
  "_26471_",
  "_26472_",
  "_26473_",
  "_26474_",
  "_26475_",
  "_26483_",
  "_26484_",
  "_26485_",
  "_26486_",
  "_26490_",
  "_26491_",
  "_26495_",
  "_26496_",
  "_26500_",
  "_26533_",
  "_26534_",
  "_26585_",
  "_26586_",
  "_26643_",
  "_26644_",
  "_26645_",
  "_26646_",
  "_26647_",
  "_26648_",
  "_26649_",
  "_26650_",
  "_26651_",
  "_26652_",
  "_26653_",
  "_26654_",
  "_26661_",
  "_26662_",
  "_26663_",
  "_26664_",
  "_26665_",
  "_26666_",
  "_26667_",
  "_26668_",
  "_26669_",
  "_26670_",
  "_26671_",
  "_26672_",
  "_26673_",
  "_26674_",
  "_26675_",
  "_26676_",
  "_26677_",
  "_26678_",
  "_27116_",
  "_27117_",
  "_27122_",
  "_27123_",
  "_27125_",
  "_27126_",
  "_27127_",
  "_27128_",
  "_27129_",
  "_27130_",
  "_27132_",
  "_27133_",
  "_27135_",
  "_27136_",
  "_27137_",
  "_27138_",
  "_27140_",
  "_27141_",
  "_27143_",
  "_27144_",
  "_27145_",
  "_27147_",
  "_27148_",
  "_27150_",
  "_27151_",
  "_27152_",
  "_27172_",
  "_27173_",
  "_27175_",
  "_27176_",
  "_27177_",
  "_27179_",
  "_27180_",
  "_27182_",
  "_27183_",
  "_27184_",
  "_27185_",
  "_27187_",
  "_27188_",
  "_27189_",
  "_27191_",
  "_27192_",
  "_27193_",
  "_27195_",
  "_27196_",
  "_27198_",
  "_27199_",
  "_27200_",
  "_27203_",
  "_27204_",
  "_27206_",
  "_27207_",
  "_27208_",
  "_27214_",
  "_27215_",
  "_27217_",
  "_27218_",
  "_27219_",
  "_27220_",
  "_27221_",
  "_27223_",
  "_27226_",
  "_27228_",
  "_27229_",
  "_27230_",
  "_27232_",
  "_27233_",
  "_27235_",
  "_27236_",
  "_27237_",
  "_27239_",
  "_27240_",
  "_27242_",
  "_27243_",
  "_27244_",
  "_27246_",
  "_27247_",
  "_27249_",
  "_27250_",
  "_27251_",
  "_27253_",
  "_27254_",
  "_27256_",
  "_27257_",
  "_27258_",
  "_27259_",
  "_27267_",
  "_27274_",
  "_27277_",
  "_27280_",
  "_27283_",
  "_27287_",
  "_27291_",
  "_27294_",
  "_27297_",
  "_27301_",
  "_27302_",
  "_27306_",
  "_27309_",
  "_27312_",
  "_27315_",
  "_27318_",
  "_27321_",
  "_27324_",
  "_27327_",
  "_27330_",
  "_27334_",
  "_27339_",
  "_27343_",
  "_27346_",
  "_27349_",
  "_27352_",
  "_27355_",
  "_27356_",
  "_27359_",
  "_27363_",
  "_27366_",
  "_27370_",
  "_27371_",
  "_27374_",
  "_27377_",
  "_27380_",
  "_27383_",
  "_27386_",
  "_27389_",
  "_27392_",
  "_27395_",
  "_27398_",
  "_27401_",
  "_27405_",
  "_27409_",
  "_27413_",
  "_27416_",
  "_27419_",
  "_27422_",
  "_27426_",
  "_27429_",
  "_27432_",
  "_27435_",
  "_27436_",
  "_27437_",
  "_27440_",
  "_27445_",
  "_27448_",
  "_27451_",
  "_27454_",
  "_27457_",
  "_27460_",
  "_27463_",
  "_27466_",
  "_27469_",
  "_27476_",
  "_27477_",
  "_27482_",
  "_27483_",
  "_27487_",
  "_27488_",
  "_27493_",
  "_27494_",
  "_27498_",
  "_27499_",
  "_27500_",
  "_27504_",
  "_27505_",
  "_27507_",
  "_27510_",
  "_27511_",
  "_27525_",
  "_27526_",
  "_27530_",
  "_27531_",
  "_27535_",
  "_27536_",
  "_27542_",
  "_27543_",
  "_27549_",
  "_27550_",
  "_27554_",
  "_27555_",
  "_27561_",
  "_27562_",
  "_27566_",
  "_27567_",
  "_27568_",
  "_27572_",
  "_27573_",
  "_27575_",
  "_27578_",
  "_27579_",
  "_27583_",
  "_27584_",
  "_27588_",
  "_27589_",
  "_27593_",
  "_27594_",
  "_27600_",
  "_27601_",
  "_27606_",
  "_27607_",
  "_27621_",
  "_27622_",
  "_27627_",
  "_27628_",
  "_27632_",
  "_27633_",
  "_27634_",
  "_27638_",
  "_27639_",
  "_27641_",
  "_27642_",
  "_27645_",
  "_27646_",
  "_27650_",
  "_27651_",
  "_27655_",
  "_27656_",
  "_27660_",
  "_27661_",
  "_27667_",
  "_27668_",
  "_27686_",
  "_27687_",
  "_27691_",
  "_27692_",
  "_27697_",
  "_27698_",
  "_27702_",
  "_27703_",
  "_27704_",
  "_27708_",
  "_27709_",
  "_27711_",
  "_27714_",
  "_27715_",
  "_27719_",
  "_27720_",
  "_27724_",
  "_27725_",
  "_27729_",
  "_27730_",
  "_27735_",
  "_27736_",
  "_27737_",
  "_27742_",
  "_27743_",
  "_27747_",
  "_27748_",
  "_27753_",
  "_27754_",
  "_27758_",
  "_27759_",
  "_27760_",
  "_27764_",
  "_27765_",
  "_27769_",
  "_27770_",
  "_27772_",
  "_27775_",
  "_27776_",
  "_27780_",
  "_27781_",
  "_27785_",
  "_27786_",
  "_27791_",
  "_27792_",
  "_27793_",
  "_27798_",
  "_27799_",
  "_27803_",
  "_27804_",
  "_27809_",
  "_27810_",
  "_27825_",
  "_27826_",
  "_27827_",
  "_27831_",
  "_27832_",
  "_27847_",
  "_27848_",
  "_27850_",
  "_27853_",
  "_27854_",
  "_27902_",
  "_27903_",
  "_27907_",
  "_27908_",
  "_27972_",
  "_27973_",
  "_27977_",
  "_27978_",
  "_27983_",
  "_27984_",
  "_27989_",
  "_27990_",
  "_27994_",
  "_27995_",
  "_27996_",
  "_28000_",
  "_28001_",
  "_28016_",
  "_28017_",
  "_28021_",
  "_28022_",
  "_28026_",
  "_28027_",
  "_28029_",
  "_28032_",
  "_28033_",
  "_28039_",
  "_28040_",
  "_28044_",
  "_28045_",
  "_28051_",
  "_28052_",
  "_28056_",
  "_28057_",
  "_28062_",
  "_28063_",
  "_28064_",
  "_28068_",
  "_28069_",
  "_28073_",
  "_28074_",
  "_28078_",
  "_28079_",
  "_28083_",
  "_28084_",
  "_28088_",
  "_28089_",
  "_28095_",
  "_28096_",
  "_28100_",
  "_28101_",
  "_28104_",
  "_28106_",
  "_28107_",
  "_28111_",
  "_28112_",
  "_28118_",
  "_28119_",
  "_28120_",
  "_28122_",
  "_28125_",
  "_28126_",
  "_28130_",
  "_28131_",
  "_28135_",
  "_28136_",
  "_28140_",
  "_28141_",
  "_28145_",
  "_28146_",
  "_28152_",
  "_28153_",
  "_28157_",
  "_28158_",
  "_28162_",
  "_28163_",
  "_28167_",
  "_28168_",
  "_28173_",
  "_28175_",
  "_28176_",
  "_28180_",
  "_28181_",
  "_28183_",
  "_28186_",
  "_28187_",
  "_28191_",
  "_28192_",
  "_28197_",
  "_28198_",
  "_28202_",
  "_28203_",
  "_28210_",
  "_28211_",
  "_28212_",
  "_28216_",
  "_28217_",
  "_28221_",
  "_28222_",
  "_28226_",
  "_28227_",
  "_28231_",
  "_28232_",
  "_28233_",
  "_28237_",
  "_28238_",
  "_28241_",
  "_28244_",
  "_28245_",
  "_28249_",
  "_28250_",
  "_28255_",
  "_28256_",
  "_28260_",
  "_28261_",
  "_28266_",
  "_28267_",
  "_28268_",
  "_28273_",
  "_28274_",
  "_28278_",
  "_28279_",
  "_28283_",
  "_28284_",
  "_28288_",
  "_28289_",
  "_28290_",
  "_28294_",
  "_28295_",
  "_28297_",
  "_28300_",
  "_28301_",
  "_28305_",
  "_28306_",
  "_28310_",
  "_28311_",
  "_28315_",
  "_28316_",
  "_28332_",
  "_28333_",
  "_28334_",
  "_28340_",
  "_28341_",
  "_28345_",
  "_28346_",
  "_28352_",
  "_28353_",
  "_28357_",
  "_28358_",
  "_28359_",
  "_28363_",
  "_28364_",
  "_28366_",
  "_28369_",
  "_28370_",
  "_28374_",
  "_28375_",
  "_28379_",
  "_28380_",
  "_28384_",
  "_28385_",
  "_28390_",
  "_28391_",
  "_28392_",
  "_28397_",
  "_28398_",
  "_28402_",
  "_28403_",
  "_28408_",
  "_28409_",
  "_28413_",
  "_28414_",
  "_28415_",
  "_28431_",
  "_28432_",
  "_28434_",
  "_28435_",
  "_28438_",
  "_28439_",
  "_28443_",
  "_28444_",
  "_28448_",
  "_28449_",
  "_28453_",
  "_28454_",
  "_28459_",
  "_28460_",
  "_28461_",
  "_28466_",
  "_28467_",
  "_28481_",
  "_28482_",
  "_28487_",
  "_28488_",
  "_28492_",
  "_28493_",
  "_28494_",
  "_28498_",
  "_28499_",
  "_28501_",
  "_28504_",
  "_28505_",
  "_28509_",
  "_28510_",
  "_28514_",
  "_28515_",
  "_28519_",
  "_28520_",
  "_28525_",
  "_28526_",
  "_28527_",
  "_28532_",
  "_28533_",
  "_28537_",
  "_28538_",
  "_28543_",
  "_28544_",
  "_28560_",
  "_28561_",
  "_28562_",
  "_28566_",
  "_28567_",
  "_28571_",
  "_28572_",
  "_28574_",
  "_28577_",
  "_28578_",
  "_28582_",
  "_28583_",
  "_28587_",
  "_28588_",
  "_28594_",
  "_28595_",
  "_28596_",
  "_28601_",
  "_28602_",
  "_28606_",
  "_28607_",
  "_28612_",
  "_28613_",
  "_28617_",
  "_28619_",
  "_28625_",
  "_28626_",
  "_28668_",
  "_28669_",
  "_28671_",
  "_28674_",
  "_28675_",
  "_28739_",
  "_28740_",
  "_28744_",
  "_28745_",
  "_28750_",
  "_28751_",
  "_28752_",
  "_28756_",
  "_28757_",
  "_28762_",
  "_28763_",
  "_28768_",
  "_28769_",
  "_28770_",
  "_28774_",
  "_28775_",
  "_28779_",
  "_28780_",
  "_28784_",
  "_28785_",
  "_28789_",
  "_28790_",
  "_28794_",
  "_28795_",
  "_28798_",
  "_28801_",
  "_28802_",
  "_28807_",
  "_28808_",
  "_28809_",
  "_28813_",
  "_28814_",
  "_28819_",
  "_28820_",
  "_28825_",
  "_28826_",
  "_28827_",
  "_28832_",
  "_28833_",
  "_28837_",
  "_28838_",
  "_28842_",
  "_28843_",
  "_28847_",
  "_28848_",
  "_28852_",
  "_28853_",
  "_28855_",
  "_28858_",
  "_28859_",
  "_28864_",
  "_28865_",
  "_28866_",
  "_28870_",
  "_28871_",
  "_28875_",
  "_28876_",
  "_28880_",
  "_28882_",
  "_28883_",
  "_28889_",
  "_28890_",
  "_28894_",
  "_28895_",
  "_28899_",
  "_28900_",
  "_28904_",
  "_28905_",
  "_28909_",
  "_28910_",
  "_28912_",
  "_28915_",
  "_28916_",
  "_28921_",
  "_28922_",
  "_28923_",
  "_28924_",
  "_28928_",
  "_28929_",
  "_28933_",
  "_28934_",
  "_28938_",
  "_28939_",
  "_28940_",
  "_28945_",
  "_28946_",
  "_28951_",
  "_28952_",
  "_28956_",
  "_28957_",
  "_28961_",
  "_28962_",
  "_28966_",
  "_28967_",
  "_28969_",
  "_28972_",
  "_28973_",
  "_28978_",
  "_28979_",
  "_28980_",
  "_28984_",
  "_28985_",
  "_28989_",
  "_28990_",
  "_28994_",
  "_28995_",
  "_28996_",
  "_29001_",
  "_29002_",
  "_29006_",
  "_29007_",
  "_29012_",
  "_29013_",
  "_29017_",
  "_29018_",
  "_29022_",
  "_29023_",
  "_29025_",
  "_29028_",
  "_29029_",
  "_29034_",
  "_29035_",
  "_29036_",
  "_29040_",
  "_29041_",
  "_29045_",
  "_29046_",
  "_29050_",
  "_29051_",
  "_29052_",
  "_29058_",
  "_29059_",
  "_29063_",
  "_29064_",
  "_29070_",
  "_29071_",
  "_29075_",
  "_29076_",
  "_29080_",
  "_29081_",
  "_29083_",
  "_29086_",
  "_29087_",
  "_29092_",
  "_29093_",
  "_29094_",
  "_29098_",
  "_29099_",
  "_29103_",
  "_29104_",
  "_29108_",
  "_29109_",
  "_29110_",
  "_29115_",
  "_29116_",
  "_29120_",
  "_29121_",
  "_29126_",
  "_29127_",
  "_29131_",
  "_29132_",
  "_29136_",
  "_29137_",
  "_29139_",
  "_29140_",
  "_29143_",
  "_29144_",
  "_29149_",
  "_29150_",
  "_29151_",
  "_29155_",
  "_29156_",
  "_29160_",
  "_29161_",
  "_29165_",
  "_29166_",
  "_29167_",
  "_29172_",
  "_29173_",
  "_29179_",
  "_29180_",
  "_29185_",
  "_29186_",
  "_29190_",
  "_29191_",
  "_29195_",
  "_29196_",
  "_29198_",
  "_29201_",
  "_29202_",
  "_29207_",
  "_29208_",
  "_29209_",
  "_29213_",
  "_29214_",
  "_29229_",
  "_29230_",
  "_29234_",
  "_29236_",
  "_29241_",
  "_29242_",
  "_29246_",
  "_29247_",
  "_29252_",
  "_29253_",
  "_29257_",
  "_29258_",
  "_29263_",
  "_29264_",
  "_29268_",
  "_29271_",
  "_29272_",
  "_29278_",
  "_29279_",
  "_29280_",
  "_29284_",
  "_29285_",
  "_29289_",
  "_29290_",
  "_29291_",
  "_29295_",
  "_29296_",
  "_29303_",
  "_29304_",
  "_29308_",
  "_29309_",
  "_29314_",
  "_29315_",
  "_29319_",
  "_29320_",
  "_29324_",
  "_29325_",
  "_29327_",
  "_29330_",
  "_29331_",
  "_29336_",
  "_29337_",
  "_29338_",
  "_29342_",
  "_29343_",
  "_29347_",
  "_29348_",
  "_29349_",
  "_29394_",
  "_29395_",
  "_29400_",
  "_29401_",
  "_29458_",
  "_29459_",
  "_29464_",
  "_29465_",
  "_29469_",
  "_29470_",
  "_29474_",
  "_29475_",
  "_29477_",
  "_29480_",
  "_29481_",
  "_29486_",
  "_29487_",
  "_29488_",
  "_29492_",
  "_29493_",
  "_29497_",
  "_29498_",
  "_29499_",
  "_29503_",
  "_29504_",
  "_29509_",
  "_29510_",
  "_29514_",
  "_29515_",
  "_29520_",
  "_29521_",
  "_29525_",
  "_29526_",
  "_29530_",
  "_29531_",
  "_29535_",
  "_29536_",
  "_29541_",
  "_29542_",
  "_29543_",
  "_29545_",
  "_29548_",
  "_29549_",
  "_29553_",
  "_29554_",
  "_29555_",
  "_29556_",
  "_29560_",
  "_29561_",
  "_29566_",
  "_29567_",
  "_29571_",
  "_29572_",
  "_29577_",
  "_29578_",
  "_29582_",
  "_29583_",
  "_29587_",
  "_29588_",
  "_29592_",
  "_29593_",
  "_29598_",
  "_29599_",
  "_29600_",
  "_29601_",
  "_29603_",
  "_29606_",
  "_29607_",
  "_29611_",
  "_29612_",
  "_29613_",
  "_29617_",
  "_29618_",
  "_29622_",
  "_29623_",
  "_29627_",
  "_29628_",
  "_29634_",
  "_29635_",
  "_29639_",
  "_29640_",
  "_29644_",
  "_29645_",
  "_29649_",
  "_29650_",
  "_29655_",
  "_29656_",
  "_29657_",
  "_29659_",
  "_29662_",
  "_29663_",
  "_29667_",
  "_29668_",
  "_29669_",
  "_29673_",
  "_29674_",
  "_29678_",
  "_29679_",
  "_29683_",
  "_29684_",
  "_29690_",
  "_29691_",
  "_29695_",
  "_29696_",
  "_29700_",
  "_29701_",
  "_29705_",
  "_29706_",
  "_29711_",
  "_29712_",
  "_29713_",
  "_29717_",
  "_29718_",
  "_29720_",
  "_29723_",
  "_29724_",
  "_29725_",
  "_29729_",
  "_29730_",
  "_29734_",
  "_29735_",
  "_29739_",
  "_29740_",
  "_29745_",
  "_29746_",
  "_29750_",
  "_29751_",
  "_29756_",
  "_29757_",
  "_29761_",
  "_29762_",
  "_29767_",
  "_29768_",
  "_29769_",
  "_29773_",
  "_29774_",
  "_29778_",
  "_29779_",
  "_29780_",
  "_29782_",
  "_29785_",
  "_29786_",
  "_29790_",
  "_29791_",
  "_29795_",
  "_29796_",
  "_29800_",
  "_29801_",
  "_29806_",
  "_29807_",
  "_29812_",
  "_29813_",
  "_29817_",
  "_29818_",
  "_29823_",
  "_29824_",
  "_29825_",
  "_29829_",
  "_29830_",
  "_29834_",
  "_29835_",
  "_29836_",
  "_29838_",
  "_29841_",
  "_29842_",
  "_29846_",
  "_29847_",
  "_29851_",
  "_29852_",
  "_29856_",
  "_29857_",
  "_29861_",
  "_29862_",
  "_29868_",
  "_29869_",
  "_29873_",
  "_29874_",
  "_29879_",
  "_29880_",
  "_29881_",
  "_29885_",
  "_29886_",
  "_29890_",
  "_29891_",
  "_29892_",
  "_29896_",
  "_29897_",
  "_29899_",
  "_29902_",
  "_29903_",
  "_29907_",
  "_29908_",
  "_29912_",
  "_29913_",
  "_29917_",
  "_29918_",
  "_29923_",
  "_29924_",
  "_29928_",
  "_29929_",
  "_29935_",
  "_29936_",
  "_29937_",
  "_29941_",
  "_29942_",
  "_29946_",
  "_29947_",
  "_29948_",
  "_29952_",
  "_29953_",
  "_29955_",
  "_29958_",
  "_29959_",
  "_29963_",
  "_29964_",
  "_29968_",
  "_29969_",
  "_29973_",
  "_29974_",
  "_30037_",
  "_30038_",
  "_30043_",
  "_30044_",
  "_30050_",
  "_30051_",
  "_30052_",
  "_30056_",
  "_30057_",
  "_30061_",
  "_30062_",
  "_30063_",
  "_30067_",
  "_30068_",
  "_30131_",
  "_30132_",
  "_30174_",
  "_30177_",
  "_30178_",
  "_30182_",
  "_30183_",
  "_30241_",
  "_30242_",
  "_30246_",
  "_30247_",
  "_30252_",
  "_30253_",
  "_30259_",
  "_30260_",
  "_30261_",
  "_30265_",
  "_30266_",
  "_30270_",
  "_30271_",
  "_30272_",
  "_30276_",
  "_30277_",
  "_30281_",
  "_30282_",
  "_30286_",
  "_30287_",
  "_30291_",
  "_30292_",
  "_30297_",
  "_30298_",
  "_30302_",
  "_30303_",
  "_30307_",
  "_30308_",
  "_30311_",
  "_30312_",
  "_30313_",
  "_30314_",
  "_30315_",
  "_30316_",
  "_30319_",
  "_30320_",
  "_30321_",
  "_30323_",
  "_30324_",
  "_30325_",
  "_30326_",
  "_30328_",
  "_30329_",
  "_30330_",
  "_30332_",
  "_30333_",
  "_30334_",
  "_30336_",
  "_30337_",
  "_30338_",
  "_30339_",
  "_30365_",
  "_30366_",
  "_30367_",
  "_30369_",
  "_30370_",
  "_30371_",
  "_30373_",
  "_30374_",
  "_30375_",
  "_30377_",
  "_30378_",
  "_30379_",
  "_30419_",
  "_30421_",
  "_30422_",
  "_30424_",
  "_30425_",
  "_30426_",
  "_30429_",
  "_30430_",
  "_30431_",
  "_30432_",
  "_30434_",
  "_30435_",
  "_30436_",
  "_30438_",
  "_30439_",
  "_30440_",
  "_30441_",
  "_30445_",
  "_30446_",
  "_30450_",
  "_30451_",
  "_30455_",
  "_30456_",
  "_30460_",
  "_30461_",
  "_30465_",
  "_30466_",
  "_30467_",
  "_30473_",
  "_30474_",
  "_30478_",
  "_30479_",
  "_30483_",
  "_30484_",
  "_30485_",
  "_30489_",
  "_30490_",
  "_30494_",
  "_30495_",
  "_30499_",
  "_30500_",
  "_30504_",
  "_30505_",
  "_30509_",
  "_30510_",
  "_30514_",
  "_30515_",
  "_30519_",
  "_30520_",
  "_30521_",
  "_30522_",
  "_30523_",
  "_30524_",
  "_30525_",
  "_30526_",
  "_30527_",
  "_30528_",
  "_30529_",
  "_30530_",
  "_30531_",
  "_30532_",
  "_30533_",
  "_30534_",
  "_30535_",
  "_30536_",
  "_30537_",
  "_30538_",
  "_30539_",
  "_30540_",
  "_30541_",
  "_30542_",
  "_30543_",
  "_30544_",
  "_30545_",
  "_30546_",
  "_30547_",
  "_30548_",
  "_30549_",
  "_30550_",
  "_30551_",
  "_30552_",
  "_30553_",
  "_30554_",
  "_30555_",
  "_30556_",
  "_30557_",
  "_30558_",
  "_30559_",
  "_30560_",
  "_30561_",
  "_30562_",
  "_30563_",
  "_30564_",
  "_30565_",
  "_30566_",
  "_30567_",
  "_30568_",
  "_30569_",
  "_30570_",
  "_30571_",
  "_30572_",
  "_30573_",
  "_30574_",
  "_30576_",
  "_30577_",
  "_30578_",
  "_30579_",
  "_30580_",
  "_33737_",
  "_33738_",
  "_33739_",
  "_33740_",
  "_34302_",
  "_34305_",
  "_34310_",
  "_34315_",
  "_34318_",
  "_34321_",
  "_34330_",
  "_34337_",
  "_34338_",
  "_34339_",
  "_34340_",
  "_34341_",
  "_34342_",
  "_34343_",
  "_34344_",
  "_34345_",
  "_34346_",
  "_34347_",
  "_34348_",
  "_34349_",
  "_34350_",
  "_34351_",
  "_34352_",
  "_34398_",
  "_34409_",
  "_34410_",
  "_34416_",
  "_34424_",
  "_34429_",
  "_34446_",
  "_34461_",
  "_34473_",
]
reason = "cells of the old cones of the first stage and output register of the address diagonal, which drive nothing once the patch has rewired those registers"
