# Written by scripts/eco_frozen.py from the ECO's netlist patch (build/pacer_eco1/patch.json).
[frozen]
except = [
  "_16382_",
  "_16383_",
  "_16384_",
  "_16385_",
  "_16387_",
  "_16389_",
  "_16392_",
  "_16393_",
  "_16394_",
  "_16395_",
  "_16399_",
  "_16400_",
  "_16401_",
  "_16402_",
  "_16403_",
  "_16404_",
  "_16405_",
  "_16406_",
  "_16407_",
  "_16408_",
  "_16409_",
  "_16410_",
  "_16411_",
  "_16412_",
  "_16413_",
  "_16414_",
  "_16415_",
  "_16416_",
  "_16418_",
  "_16419_",
  "_16421_",
  "_16422_",
  "_16423_",
  "_16424_",
  "_16426_",
  "_16429_",
  "_16430_",
  "_16431_",
  "_16435_",
  "_16436_",
  "_16437_",
  "_16442_",
  "_16444_",
  "_16445_",
  "_16446_",
  "_16447_",
  "_16449_",
  "_16450_",
  "_16452_",
  "_16453_",
  "_16454_",
  "_16455_",
  "_16456_",
  "_16457_",
  "_16459_",
  "_16461_",
  "_16465_",
  "_16466_",
  "_16467_",
  "_16476_",
  "_16479_",
  "_16480_",
  "_16482_",
  "_16483_",
  "_16484_",
  "_16486_",
  "_16487_",
  "_16490_",
  "_16491_",
  "_16492_",
  "_16493_",
  "_16497_",
  "_16499_",
  "_16500_",
  "_16501_",
  "_16502_",
  "_16503_",
  "_16504_",
  "_16505_",
  "_16506_",
  "_16509_",
  "_16510_",
  "_16511_",
  "_16512_",
  "_16513_",
  "_16514_",
  "_16516_",
  "_16517_",
  "_16518_",
  "_16519_",
  "_16520_",
  "_16521_",
  "_16522_",
  "_16523_",
  "_16524_",
  "_16525_",
  "_16526_",
  "_16527_",
  "_16528_",
  "_16529_",
  "_16530_",
  "_16531_",
  "_16532_",
  "_16534_",
  "_16535_",
  "_16537_",
  "_16539_",
  "_16542_",
  "_16543_",
  "_16544_",
  "_16545_",
  "_16548_",
  "_16550_",
  "_16551_",
  "_16552_",
  "_16553_",
  "_16555_",
  "_16557_",
  "_16559_",
  "_16562_",
  "_16563_",
  "_16564_",
  "_16565_",
  "_16567_",
  "_16568_",
  "_16569_",
  "_16570_",
  "_16571_",
  "_16572_",
  "_16573_",
  "_16575_",
  "_16576_",
  "_16577_",
  "_16580_",
  "_16581_",
  "_16582_",
  "_16583_",
  "_16586_",
  "_16587_",
  "_16588_",
  "_16589_",
  "_16590_",
  "_16592_",
  "_16593_",
  "_16596_",
  "_16597_",
  "_16598_",
  "_16599_",
  "_16600_",
  "_16601_",
  "_16604_",
  "_16776_",
  "_17241_",
  "_17243_",
  "_17246_",
  "_17247_",
  "_17248_",
  "_17250_",
  "_17251_",
  "_17252_",
  "_17253_",
  "_17254_",
  "_17255_",
  "_17256_",
  "_17257_",
  "_17262_",
  "_17264_",
  "_17759_",
  "_17760_",
  "_17762_",
  "_17763_",
  "_17764_",
  "_17772_",
  "_17773_",
  "_17774_",
  "_17775_",
  "_17780_",
  "_17781_",
  "_17782_",
  "_17783_",
  "_17788_",
  "_17790_",
  "_17791_",
  "_17792_",
  "_17793_",
  "_17794_",
  "_17795_",
  "_17796_",
  "_17797_",
  "_17798_",
  "_17800_",
  "_17801_",
  "_17802_",
  "_17803_",
  "_17804_",
  "_17805_",
  "_17806_",
  "_17807_",
  "_17809_",
  "_17810_",
  "_17812_",
  "_17813_",
  "_17814_",
  "_17815_",
  "_17817_",
  "_17818_",
  "_17819_",
  "_17820_",
  "_17825_",
  "_17826_",
  "_17830_",
  "_17831_",
  "_17835_",
  "_17836_",
  "_17837_",
  "_17838_",
  "_17839_",
  "_17840_",
  "_17841_",
  "_17842_",
  "_17847_",
  "_17848_",
  "_17849_",
  "_17850_",
  "_17851_",
  "_17852_",
  "_17853_",
  "_17854_",
  "_17855_",
  "_17856_",
  "_17857_",
  "_17858_",
  "_17859_",
  "_17860_",
  "_17861_",
  "_17862_",
  "_17863_",
  "_17864_",
  "_17865_",
  "_17866_",
  "_17867_",
  "_17868_",
  "_17869_",
  "_17870_",
  "_17871_",
  "_17872_",
  "_17873_",
  "_17874_",
  "_17875_",
  "_17877_",
  "_17879_",
  "_17880_",
  "_17882_",
  "_17886_",
  "_17889_",
  "_17890_",
  "_17891_",
  "_17892_",
  "_17893_",
  "_17895_",
  "_17897_",
  "_17898_",
  "_17899_",
  "_17901_",
  "_17902_",
  "_17903_",
  "_17904_",
  "_17906_",
  "_17908_",
  "_17909_",
  "_17910_",
  "_17911_",
  "_17912_",
  "_17913_",
  "_17914_",
  "_17915_",
  "_17916_",
  "_17917_",
  "_17918_",
  "_17919_",
  "_17920_",
  "_17921_",
  "_17922_",
  "_17923_",
  "_17924_",
  "_17925_",
  "_17926_",
  "_17927_",
  "_17928_",
  "_17929_",
  "_17930_",
  "_17931_",
  "_17932_",
  "_17933_",
  "_17934_",
  "_17935_",
  "_17936_",
  "_17937_",
  "_17938_",
  "_17939_",
  "_17940_",
  "_17941_",
  "_17942_",
  "_17943_",
  "_17944_",
  "_17945_",
  "_17946_",
  "_17947_",
  "_17948_",
  "_17949_",
  "_17952_",
  "_17953_",
  "_17954_",
  "_17955_",
  "_17956_",
  "_17957_",
  "_17958_",
  "_17959_",
  "_17960_",
  "_17961_",
  "_17962_",
  "_17963_",
  "_17964_",
  "_17965_",
  "_17966_",
  "_17967_",
  "_17968_",
  "_17969_",
  "_17970_",
  "_17971_",
  "_17972_",
  "_17973_",
  "_17974_",
  "_17975_",
  "_17976_",
  "_17977_",
  "_17978_",
  "_17979_",
  "_17980_",
  "_17981_",
  "_17982_",
  "_17983_",
  "_17984_",
  "_17985_",
  "_17986_",
  "_17987_",
  "_17990_",
  "_17991_",
  "_17992_",
  "_17993_",
  "_17994_",
  "_17995_",
  "_17996_",
  "_17997_",
  "_17998_",
  "_17999_",
  "_18000_",
  "_18001_",
  "_18002_",
  "_18003_",
  "_18004_",
  "_18005_",
  "_18006_",
  "_18007_",
  "_18008_",
  "_18009_",
  "_18010_",
  "_18011_",
  "_18012_",
  "_18013_",
  "_18014_",
  "_18015_",
  "_18016_",
  "_18017_",
  "_18019_",
  "_18020_",
  "_18021_",
  "_18022_",
  "_18023_",
  "_18024_",
  "_18025_",
  "_18026_",
  "_18027_",
  "_18028_",
  "_18029_",
  "_18030_",
  "_18031_",
  "_18032_",
  "_18033_",
  "_18034_",
  "_18035_",
  "_18036_",
  "_18037_",
  "_18038_",
  "_18039_",
  "_18040_",
  "_18041_",
  "_18043_",
  "_18044_",
  "_18045_",
  "_18046_",
  "_18047_",
  "_18048_",
  "_18049_",
  "_18050_",
  "_18051_",
  "_18052_",
  "_18053_",
  "_18054_",
  "_18055_",
  "_18056_",
  "_18057_",
  "_18058_",
  "_18059_",
  "_18060_",
  "_18061_",
  "_18062_",
  "_18063_",
  "_18064_",
  "_18065_",
  "_18066_",
  "_18067_",
  "_18068_",
  "_18069_",
  "_18070_",
  "_18071_",
  "_18072_",
  "_18073_",
  "_18074_",
  "_18075_",
  "_18076_",
  "_18077_",
  "_18078_",
  "_18079_",
  "_18080_",
  "_18081_",
  "_18082_",
  "_18083_",
  "_18084_",
  "_18085_",
  "_18086_",
  "_18087_",
  "_18088_",
  "_18089_",
  "_18090_",
  "_18091_",
  "_18092_",
  "_18093_",
  "_18094_",
  "_18095_",
  "_18096_",
  "_18097_",
  "_18100_",
  "_18101_",
  "_18102_",
  "_18120_",
  "_18121_",
  "_18124_",
  "_18125_",
  "_18126_",
  "_18127_",
  "_18128_",
  "_18129_",
  "_18130_",
  "_18132_",
  "_18133_",
  "_18134_",
  "_18135_",
  "_18136_",
  "_18137_",
  "_18138_",
  "_18139_",
  "_18140_",
  "_18141_",
  "_18142_",
  "_18143_",
  "_18144_",
  "_18145_",
  "_18146_",
  "_18147_",
  "_18148_",
  "_18149_",
  "_18150_",
  "_18151_",
  "_18152_",
  "_18153_",
  "_18154_",
  "_18155_",
  "_18156_",
  "_18157_",
  "_18158_",
  "_18159_",
  "_18160_",
  "_18161_",
  "_18162_",
  "_18181_",
  "_18182_",
  "_18183_",
  "_18185_",
  "_18187_",
  "_18188_",
  "_18189_",
  "_18190_",
  "_18191_",
  "_18192_",
  "_18193_",
  "_18195_",
  "_18196_",
  "_18197_",
  "_18198_",
  "_18199_",
  "_18200_",
  "_18201_",
  "_18202_",
  "_18203_",
  "_18204_",
  "_18205_",
  "_18206_",
  "_18207_",
  "_18208_",
  "_18209_",
  "_18210_",
  "_18211_",
  "_18212_",
  "_18213_",
  "_18214_",
  "_18215_",
  "_18216_",
  "_18217_",
  "_18218_",
  "_18219_",
  "_18220_",
  "_18221_",
  "_18222_",
  "_18223_",
  "_18224_",
  "_18225_",
  "_18243_",
  "_18244_",
  "_18245_",
  "_18246_",
  "_18247_",
  "_18248_",
  "_18249_",
  "_18250_",
  "_18251_",
  "_18252_",
  "_18253_",
  "_18254_",
  "_18255_",
  "_18256_",
  "_18257_",
  "_18258_",
  "_18259_",
  "_18260_",
  "_18261_",
  "_18262_",
  "_18263_",
  "_18264_",
  "_18265_",
  "_18266_",
  "_18267_",
  "_18268_",
  "_18269_",
  "_18270_",
  "_18271_",
  "_18272_",
  "_18273_",
  "_18274_",
  "_18275_",
  "_18276_",
  "_18277_",
  "_18278_",
  "_18279_",
  "_18280_",
  "_18281_",
  "_18282_",
  "_18283_",
  "_18284_",
  "_18285_",
  "_18286_",
  "_18287_",
  "_18840_",
  "_18841_",
  "_18887_",
  "_18935_",
  "_18984_",
  "_19029_",
  "_19076_",
  "_19125_",
  "_19173_",
  "_19389_",
  "_20807_",
  "_20910_",
  "_20918_",
  "_20920_",
  "_20921_",
  "_20924_",
  "_20930_",
  "_20932_",
  "_20934_",
  "_20935_",
  "_20955_",
  "_20959_",
  "_20960_",
  "_20961_",
  "_20963_",
  "_20964_",
  "_20965_",
  "_21010_",
  "_21014_",
  "_21017_",
  "_21020_",
  "_21023_",
  "_21029_",
  "_21033_",
  "_21036_",
  "_21037_",
  "_21091_",
  "_21092_",
  "_21100_",
  "_21105_",
  "_21106_",
  "_21107_",
  "_21109_",
  "_21110_",
  "_21113_",
  "_21114_",
  "_21115_",
  "_21123_",
  "_21124_",
  "_21126_",
  "_21129_",
  "_21130_",
  "_21131_",
  "_21132_",
  "_21133_",
  "_21134_",
  "_21135_",
  "_21136_",
  "_21137_",
  "_21138_",
  "_21139_",
  "_21140_",
  "_21141_",
  "_21142_",
  "_21143_",
  "_21144_",
  "_21145_",
  "_21147_",
  "_21148_",
  "_21149_",
  "_21150_",
  "_21151_",
  "_21152_",
  "_21153_",
  "_21154_",
  "_21155_",
  "_21156_",
  "_21157_",
  "_21158_",
  "_21159_",
  "_21160_",
  "_21162_",
  "_21164_",
  "_21166_",
  "_21168_",
  "_21170_",
  "_21172_",
  "_21174_",
  "_21176_",
  "_21178_",
  "_21180_",
  "_21182_",
  "_21184_",
  "_21186_",
  "_21188_",
  "_21190_",
  "_21192_",
  "_21194_",
  "_21196_",
  "_21198_",
  "_21200_",
  "_21202_",
  "_21204_",
  "_21206_",
  "_21208_",
  "_21210_",
  "_21212_",
  "_21214_",
  "_21216_",
  "_21218_",
  "_21220_",
  "_21222_",
  "_21224_",
  "_21226_",
  "_21228_",
  "_21230_",
  "_21232_",
  "_21234_",
  "_21236_",
  "_21238_",
  "_21240_",
  "_21242_",
  "_21243_",
  "_21244_",
  "_21247_",
  "_21248_",
  "_21249_",
  "_21250_",
  "_21252_",
  "_21253_",
  "_21254_",
  "_21255_",
  "_21257_",
  "_21259_",
  "_21261_",
  "_21263_",
  "_21265_",
  "_21267_",
  "_21269_",
  "_21271_",
  "_21273_",
  "_21275_",
  "_21277_",
  "_21279_",
  "_21281_",
  "_21283_",
  "_21285_",
  "_21287_",
  "_21289_",
  "_21291_",
  "_21293_",
  "_21295_",
  "_21297_",
  "_21299_",
  "_21301_",
  "_21303_",
  "_21305_",
  "_21307_",
  "_21309_",
  "_21311_",
  "_21313_",
  "_21315_",
  "_21317_",
  "_21319_",
  "_21321_",
  "_21323_",
  "_21325_",
  "_21327_",
  "_21329_",
  "_21331_",
  "_21333_",
  "_21335_",
  "_21337_",
  "_21338_",
  "_21340_",
  "_21341_",
  "_21342_",
  "_21343_",
  "_21344_",
  "_21345_",
  "_21346_",
  "_21347_",
  "_21348_",
  "_21350_",
  "_21352_",
  "_21354_",
  "_21356_",
  "_21358_",
  "_21360_",
  "_21362_",
  "_21364_",
  "_21366_",
  "_21368_",
  "_21370_",
  "_21372_",
  "_21374_",
  "_21376_",
  "_21378_",
  "_21380_",
  "_21382_",
  "_21384_",
  "_21386_",
  "_21388_",
  "_21390_",
  "_21392_",
  "_21394_",
  "_21396_",
  "_21398_",
  "_21400_",
  "_21402_",
  "_21404_",
  "_21406_",
  "_21408_",
  "_21410_",
  "_21412_",
  "_21414_",
  "_21416_",
  "_21418_",
  "_21420_",
  "_21422_",
  "_21424_",
  "_21426_",
  "_21428_",
  "_21430_",
  "_21432_",
  "_21433_",
  "_21434_",
  "_21435_",
  "_21436_",
  "_21437_",
  "_21439_",
  "_21440_",
  "_21441_",
  "_21442_",
  "_21444_",
  "_21446_",
  "_21448_",
  "_21450_",
  "_21452_",
  "_21454_",
  "_21456_",
  "_21458_",
  "_21460_",
  "_21462_",
  "_21464_",
  "_21466_",
  "_21468_",
  "_21470_",
  "_21472_",
  "_21474_",
  "_21476_",
  "_21478_",
  "_21480_",
  "_21482_",
  "_21484_",
  "_21486_",
  "_21488_",
  "_21490_",
  "_21492_",
  "_21494_",
  "_21496_",
  "_21498_",
  "_21500_",
  "_21502_",
  "_21504_",
  "_21506_",
  "_21508_",
  "_21510_",
  "_21512_",
  "_21514_",
  "_21516_",
  "_21518_",
  "_21520_",
  "_21522_",
  "_21524_",
  "_21525_",
  "_21527_",
  "_21528_",
  "_21530_",
  "_21531_",
  "_21532_",
  "_21533_",
  "_21534_",
  "_21535_",
  "_21537_",
  "_21539_",
  "_21541_",
  "_21543_",
  "_21545_",
  "_21547_",
  "_21549_",
  "_21551_",
  "_21553_",
  "_21555_",
  "_21557_",
  "_21559_",
  "_21561_",
  "_21563_",
  "_21565_",
  "_21567_",
  "_21569_",
  "_21571_",
  "_21573_",
  "_21575_",
  "_21577_",
  "_21579_",
  "_21581_",
  "_21583_",
  "_21585_",
  "_21587_",
  "_21589_",
  "_21591_",
  "_21593_",
  "_21595_",
  "_21597_",
  "_21599_",
  "_21601_",
  "_21603_",
  "_21605_",
  "_21607_",
  "_21609_",
  "_21611_",
  "_21613_",
  "_21615_",
  "_21617_",
  "_21618_",
  "_21619_",
  "_21621_",
  "_21622_",
  "_21623_",
  "_21624_",
  "_21625_",
  "_21626_",
  "_21627_",
  "_21629_",
  "_21631_",
  "_21633_",
  "_21635_",
  "_21637_",
  "_21639_",
  "_21641_",
  "_21643_",
  "_21645_",
  "_21647_",
  "_21649_",
  "_21651_",
  "_21653_",
  "_21655_",
  "_21657_",
  "_21659_",
  "_21661_",
  "_21663_",
  "_21665_",
  "_21667_",
  "_21669_",
  "_21671_",
  "_21673_",
  "_21675_",
  "_21677_",
  "_21679_",
  "_21681_",
  "_21683_",
  "_21685_",
  "_21687_",
  "_21689_",
  "_21691_",
  "_21693_",
  "_21695_",
  "_21697_",
  "_21699_",
  "_21701_",
  "_21703_",
  "_21705_",
  "_21707_",
  "_21709_",
  "_21710_",
  "_21713_",
  "_21714_",
  "_21715_",
  "_21716_",
  "_21717_",
  "_21718_",
  "_21719_",
  "_21721_",
  "_21723_",
  "_21725_",
  "_21727_",
  "_21729_",
  "_21731_",
  "_21733_",
  "_21735_",
  "_21737_",
  "_21739_",
  "_21741_",
  "_21743_",
  "_21745_",
  "_21747_",
  "_21749_",
  "_21751_",
  "_21753_",
  "_21755_",
  "_21757_",
  "_21759_",
  "_21761_",
  "_21763_",
  "_21765_",
  "_21767_",
  "_21769_",
  "_21771_",
  "_21773_",
  "_21775_",
  "_21777_",
  "_21779_",
  "_21781_",
  "_21783_",
  "_21785_",
  "_21787_",
  "_21789_",
  "_21791_",
  "_21793_",
  "_21795_",
  "_21797_",
  "_21799_",
  "_21801_",
  "_21912_",
  "_21931_",
  "_21949_",
  "_21968_",
  "_22022_",
  "_22023_",
  "_22025_",
  "_22113_",
  "_22154_",
  "_22155_",
  "_22197_",
  "_22239_",
  "_22240_",
  "_22282_",
  "_22283_",
  "_22284_",
  "_22285_",
  "_22286_",
  "_22293_",
  "_22295_",
  "_22296_",
  "_22297_",
  "_22298_",
  "_22299_",
  "_22300_",
  "_22305_",
  "_22306_",
  "_22307_",
  "_22308_",
  "_22309_",
  "_22310_",
  "_22317_",
  "_22318_",
  "_22320_",
  "_22321_",
  "_22322_",
  "_22323_",
  "_22324_",
  "_22325_",
  "_22326_",
  "_22327_",
  "_22328_",
  "_22329_",
  "_22330_",
  "_22340_",
  "_22350_",
  "_22351_",
  "_22353_",
  "_22360_",
  "_22361_",
  "_22363_",
  "_22370_",
  "_22371_",
  "_22373_",
  "_22379_",
  "_22380_",
  "_22381_",
  "_22382_",
  "_22383_",
  "_22384_",
  "_22385_",
  "_22386_",
  "_22387_",
  "_22388_",
  "_22389_",
  "_22390_",
  "_22391_",
  "_22392_",
  "_22393_",
  "_22394_",
  "_22395_",
  "_22396_",
  "_22397_",
  "_22398_",
  "_22399_",
  "_22400_",
  "_22401_",
  "_22402_",
  "_22403_",
  "_22404_",
  "_22405_",
  "_22406_",
  "_22407_",
  "_22408_",
  "_22409_",
  "_22410_",
  "_22411_",
  "_22412_",
  "_22413_",
  "_22414_",
  "_22415_",
  "_22416_",
  "_22418_",
  "_22419_",
  "_22420_",
  "_22421_",
  "_22422_",
  "_22423_",
  "_22424_",
  "_22425_",
  "_22426_",
  "_22427_",
  "_22428_",
  "_22429_",
  "_22430_",
  "_22431_",
  "_22433_",
  "_22434_",
  "_22435_",
  "_22436_",
  "_22437_",
  "_22438_",
  "_22439_",
  "_22440_",
  "_22441_",
  "_22442_",
  "_22443_",
  "_22444_",
  "_22445_",
  "_22446_",
  "_22518_",
  "_22519_",
  "_22520_",
  "_22532_",
  "_22533_",
  "_22534_",
  "_22535_",
  "_22536_",
  "_22537_",
  "_22538_",
  "_22539_",
  "_22540_",
  "_22542_",
  "_22594_",
  "_22622_",
  "_22623_",
  "hold6706",
  "hold6712",
  "hold7710",
  "hold7712",
  "hold7717",
  "hold7726",
  "hold7734",
  "hold7748",
  "hold7781",
  "hold7796",
  "hold7806",
  "hold7821",
  "hold8034",
  "hold8064",
  "hold8089",
  "hold8101",
  "hold8102",
  "hold8122",
  "hold8138",
  "hold8178",
  "hold8460",
  "hold8461",
  "hold8465",
  "hold8483",
  "hold8512",
  "hold8529",
  "hold8600",
  "hold8605",
  "hold8610",
  "hold8641",
  "load_slew4788",
  "load_slew4796",
  "load_slew4801",
  "load_slew4809",
  "load_slew4810",
  "rebuffer1086",
  "rebuffer1897",
  "rebuffer1898",
  "rebuffer1899",
  "rebuffer1901",
  "rebuffer1902",
  "rebuffer1905",
  "rebuffer1906",
  "rebuffer1907",
  "rebuffer1908",
  "rebuffer1909",
  "rebuffer1910",
  "rebuffer1911",
  "rebuffer1913",
  "rebuffer1914",
  "rebuffer1915",
  "rebuffer1917",
  "rebuffer1919",
  "rebuffer1920",
  "rebuffer1921",
  "rebuffer1923",
  "rebuffer1924",
  "rebuffer1925",
  "rebuffer1926",
  "rebuffer1931",
  "rebuffer1937",
  "rebuffer1938",
  "rebuffer1939",
  "rebuffer1940",
  "rebuffer1941",
  "rebuffer1942",
  "rebuffer1943",
  "rebuffer1944",
  "rebuffer1946",
  "rebuffer1947",
  "rebuffer1948",
  "rebuffer1951",
  "rebuffer1952",
  "rebuffer1953",
  "rebuffer1954",
  "rebuffer1956",
  "rebuffer1957",
  "rebuffer1958",
  "rebuffer1967",
  "rebuffer1968",
  "rebuffer1969",
  "rebuffer1970",
  "rebuffer1971",
  "rebuffer1972",
  "rebuffer1973",
  "rebuffer1979",
  "rebuffer1980",
  "rebuffer1981",
  "rebuffer1982",
  "rebuffer1983",
  "rebuffer2231",
  "rebuffer2232",
  "rebuffer2233",
  "rebuffer2234",
  "rebuffer2635",
  "rebuffer2636",
  "rebuffer2637",
  "rebuffer2638",
  "rebuffer2639",
  "rebuffer2640",
  "rebuffer2641",
  "rebuffer2642",
  "rebuffer2643",
  "rebuffer2644",
  "rebuffer2654",
  "rebuffer3054",
  "rebuffer3055",
  "rebuffer3061",
  "rebuffer3062",
  "rebuffer3063",
  "rebuffer3069",
  "rebuffer3070",
  "rebuffer3077",
  "rebuffer3078",
  "rebuffer3084",
  "rebuffer3086",
  "rebuffer3091",
  "rebuffer3092",
  "rebuffer3096",
  "rebuffer3101",
  "rebuffer3256",
  "rebuffer3262",
  "rebuffer3263",
  "rebuffer3264",
  "rebuffer3265",
  "rebuffer3386",
  "rebuffer3399",
  "rebuffer3434",
  "rebuffer3435",
  "rebuffer3436",
  "rebuffer3438",
  "rebuffer3439",
  "rebuffer3441",
  "rebuffer3523",
  "rebuffer3721",
  "rebuffer3722",
  "rebuffer3723",
  "rebuffer3728",
  "rebuffer3729",
  "rebuffer3730",
  "rebuffer3731",
  "rebuffer3734",
  "rebuffer3735",
  "rebuffer3785",
  "rebuffer3786",
  "rebuffer3787",
  "rebuffer3788",
  "rebuffer3795",
  "rebuffer3837",
  "rebuffer4025",
  "rebuffer4031",
  "rebuffer4033",
  "rebuffer4034",
  "rebuffer4036",
  "rebuffer4038",
  "rebuffer4039",
  "rebuffer4040",
  "rebuffer4041",
  "rebuffer4042",
  "rebuffer4043",
  "rebuffer4044",
  "rebuffer4067",
  "rebuffer4068",
  "rebuffer4069",
  "rebuffer4070",
  "rebuffer4071",
  "rebuffer4072",
  "rebuffer4073",
  "rebuffer4094",
  "rebuffer4104",
  "rebuffer4108",
  "rebuffer4122",
  "rebuffer4123",
  "rebuffer4124",
  "rebuffer4126",
  "rebuffer4302",
  "rebuffer4334",
  "rebuffer4339",
  "rebuffer4342",
  "rebuffer5041",
  "rebuffer5043",
  "rebuffer5047",
  "rebuffer5048",
  "rebuffer5125",
  "rebuffer5127",
  "rebuffer5128",
  "rebuffer5131",
  "rebuffer5132",
  "rebuffer5134",
  "rebuffer5135",
  "rebuffer5136",
  "rebuffer5477",
  "remap5264",
  "remap5276",
  "remap5278",
  "remap5281",
  "remap5282",
  "remap5328",
  "remap5349",
  "remap5350",
  "remap5394",
  "remap5395",
  "remap5401",
  "remap5466",
  "remap5468",
  "remap5981",
  "remap5987",
  "remap5988",
  "remap5989",
  "remap5996",
  "remap5997",
  "remap6012",
  "remap6013",
  "remap6014",
  "remap6015",
  "remap6020",
  "remap6021",
  "remap6028",
  "remap6029",
  "remap6030",
  "remap6031",
  "remap6034",
  "remap6047",
  "remap6048",
  "remap6049",
  "remap6050",
  "remap6051",
  "remap6052",
  "remap6053",
  "remap6054",
  "remap6055",
  "remap6056",
  "remap6060",
  "remap6065",
  "remap6066",
  "remap6133",
  "u_issue.g_slice[0].u_queue.ages_queued[0]$_SDFF_PP0_",
  "u_issue.g_slice[0].u_queue.ages_queued[1]$_SDFF_PP0_",
  "u_issue.g_slice[0].u_queue.ages_queued[2]$_SDFF_PP0_",
  "u_issue.g_slice[0].u_queue.ages_queued[3]$_SDFF_PP0_",
  "u_issue.g_slice[1].u_queue.ages_queued[0]$_SDFF_PP0_",
  "u_issue.g_slice[1].u_queue.ages_queued[1]$_SDFF_PP0_",
  "u_issue.g_slice[1].u_queue.ages_queued[2]$_SDFF_PP0_",
  "u_issue.g_slice[1].u_queue.ages_queued[3]$_SDFF_PP0_",
  "u_issue.g_slice[2].u_queue.ages_queued[0]$_SDFF_PP0_",
  "u_issue.g_slice[2].u_queue.ages_queued[1]$_SDFF_PP0_",
  "u_issue.g_slice[2].u_queue.ages_queued[2]$_SDFF_PP0_",
  "u_issue.g_slice[2].u_queue.ages_queued[3]$_SDFF_PP0_",
  "u_issue.g_slice[3].u_queue.ages_queued[0]$_SDFF_PP0_",
  "u_issue.g_slice[3].u_queue.ages_queued[1]$_SDFF_PP0_",
  "u_issue.g_slice[3].u_queue.ages_queued[2]$_SDFF_PP0_",
  "u_issue.g_slice[3].u_queue.ages_queued[3]$_SDFF_PP0_",
]
reason = "the patch removes the gates and flops whose function changed or that lost their loads"
