# Masbaton-SEQ A2 frozen table, written by flow/eco_frozen.py from the ECO plan; do not edit

[frozen]
start = "build/$start/masbaton_seq.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = [
  "_051648_",
  "_051649_",
  "_051650_",
  "_051651_",
  "_051654_",
  "_051657_",
  "_051658_",
  "_051659_",
  "_051660_",
  "_051663_",
  "_051664_",
  "_051665_",
  "_051666_",
  "_051667_",
  "_051668_",
  "_051669_",
  "_051670_",
  "_051673_",
  "_051674_",
  "_051676_",
  "_051677_",
  "_051678_",
  "_051679_",
  "_051681_",
  "_051682_",
  "_051683_",
  "_051684_",
  "_051685_",
  "_051686_",
  "_051687_",
  "_051688_",
  "_051689_",
  "_051690_",
  "_051691_",
  "_051692_",
  "_051693_",
  "_051694_",
  "_051695_",
  "_051696_",
  "_051697_",
  "_051698_",
  "_051699_",
  "_051700_",
  "_051702_",
  "_051703_",
  "_051704_",
  "_051705_",
  "_051706_",
  "_051707_",
  "_051708_",
  "_051709_",
  "_051710_",
  "_051711_",
  "_051713_",
  "_051714_",
  "_051715_",
  "_051716_",
  "_051717_",
  "_051719_",
  "_051721_",
  "_051722_",
  "_051723_",
  "_051724_",
  "_051725_",
  "_051728_",
  "_051729_",
  "_051730_",
  "_051731_",
  "_051732_",
  "_051733_",
  "_051734_",
  "_051735_",
  "_051737_",
  "_051738_",
  "_051739_",
  "_051740_",
  "_051742_",
  "_051743_",
  "_051745_",
  "_051746_",
  "_051747_",
  "_051748_",
  "_051749_",
  "_051750_",
  "_051751_",
  "_051752_",
  "_051753_",
  "_051754_",
  "_051755_",
  "_051756_",
  "_051757_",
  "_051758_",
  "_051759_",
  "_051760_",
  "_051761_",
  "_051762_",
  "_051763_",
  "_051764_",
  "_051765_",
  "_051766_",
  "_051767_",
  "_051768_",
  "_051769_",
  "_051770_",
  "_051771_",
  "_051772_",
  "_051773_",
  "_051774_",
  "_051775_",
  "_051776_",
  "_051777_",
  "_053441_",
  "_053442_",
  "_053444_",
  "_053445_",
  "_053447_",
  "_053453_",
  "_053455_",
  "_053459_",
  "_053460_",
  "_053462_",
  "_053463_",
  "_053465_",
  "_053466_",
  "_053468_",
  "_053469_",
  "_053470_",
  "_053471_",
  "_053472_",
  "_053474_",
  "_053475_",
  "_053477_",
  "_053478_",
  "_053504_",
  "_053506_",
  "_053507_",
  "_053508_",
  "_053509_",
  "_053510_",
  "_053511_",
  "_053512_",
  "_053515_",
  "_053517_",
  "_053518_",
  "_053520_",
  "_053521_",
  "_053522_",
  "_053523_",
  "_053524_",
  "_053526_",
  "_053527_",
  "_053528_",
  "_053529_",
  "_053530_",
  "_053532_",
  "_053533_",
  "_053535_",
  "_053536_",
  "_053601_",
  "_053602_",
  "_053607_",
  "_053608_",
  "_053609_",
  "_053610_",
  "_053611_",
  "_053612_",
  "_053613_",
  "_053614_",
  "_053616_",
  "_053617_",
  "_053618_",
  "_053619_",
  "_053620_",
  "_053621_",
  "_053622_",
  "_053623_",
  "_053666_",
  "_053669_",
  "_053670_",
  "_053672_",
  "_053673_",
  "_053674_",
  "_053675_",
  "_053676_",
  "_053677_",
  "_053678_",
  "_053679_",
  "_053680_",
  "_053681_",
  "_053682_",
  "_053683_",
  "_053684_",
  "_053685_",
  "_054785_",
  "_054786_",
  "_054787_",
  "_054788_",
  "_054818_",
  "_054822_",
  "_054823_",
  "_054825_",
  "_054826_",
  "_054830_",
  "_054833_",
  "_054834_",
  "_054835_",
  "_056829_",
  "_056830_",
  "_056831_",
  "_057191_",
  "_057192_",
  "_057193_",
  "_057196_",
  "_057201_",
  "_057203_",
  "_057204_",
  "_057205_",
  "_057206_",
  "_057207_",
  "_057209_",
  "_057210_",
  "_057214_",
  "_057215_",
  "_057218_",
  "_057219_",
  "_057220_",
  "_057221_",
  "_057222_",
  "_057223_",
  "_057225_",
  "_057226_",
  "_057227_",
  "_057228_",
  "_057229_",
  "_057230_",
  "_057231_",
  "_057232_",
  "_057233_",
  "_057234_",
  "_057235_",
  "_057236_",
  "_057237_",
  "_057238_",
  "_057239_",
  "_057240_",
  "_057241_",
  "_057242_",
  "_057243_",
  "_057244_",
  "_057245_",
  "_057246_",
  "_057247_",
  "_057248_",
  "_057249_",
  "_057250_",
  "_057251_",
  "_057252_",
  "_057253_",
  "_057254_",
  "_057255_",
  "_057256_",
  "_057257_",
  "_057258_",
  "_057259_",
  "_057260_",
  "_057261_",
  "_057262_",
  "_057263_",
  "_057264_",
  "_057265_",
  "_057266_",
  "_057267_",
  "_057270_",
  "_057271_",
  "_057272_",
  "_057273_",
  "_057274_",
  "_057275_",
  "_057276_",
  "_057277_",
  "_057278_",
  "_057279_",
  "_057280_",
  "_057281_",
  "_057282_",
  "_057283_",
  "_057284_",
  "_057285_",
  "_057286_",
  "_057287_",
  "_057288_",
  "_057289_",
  "_057290_",
  "_057291_",
  "_057292_",
  "_057293_",
  "_057294_",
  "_057295_",
  "_057296_",
  "_057297_",
  "_057298_",
  "_057299_",
  "_057300_",
  "_057301_",
  "_057302_",
  "_057303_",
  "_057304_",
  "_057305_",
  "_057306_",
  "_057307_",
  "_057308_",
  "_057309_",
  "_057310_",
  "_057311_",
  "_057312_",
  "_057313_",
  "_057314_",
  "_057315_",
  "_057316_",
  "_057317_",
  "_059259_",
  "_059260_",
  "_059261_",
  "_059262_",
  "_059263_",
  "_059266_",
  "_059267_",
  "_059270_",
  "_059273_",
  "_059275_",
  "_059276_",
  "_059278_",
  "_059279_",
  "_059282_",
  "_059283_",
  "_059286_",
  "_059287_",
  "_059289_",
  "_059290_",
  "_059292_",
  "_059293_",
  "_059295_",
  "_059296_",
  "_059298_",
  "_059299_",
  "_059301_",
  "_059302_",
  "_059305_",
  "_059306_",
  "_059308_",
  "_059309_",
  "_059311_",
  "_059312_",
  "_059314_",
  "_059315_",
  "_059318_",
  "_059320_",
  "_059321_",
  "_059322_",
  "_059323_",
  "_059326_",
  "_059327_",
  "_059329_",
  "_059330_",
  "_059331_",
  "_059332_",
  "_059333_",
  "_059334_",
  "_059338_",
  "_059340_",
  "_059341_",
  "_059344_",
  "_059346_",
  "_059347_",
  "_059349_",
  "_059350_",
  "_059351_",
  "_059352_",
  "_059354_",
  "_059356_",
  "_059357_",
  "_059359_",
  "_059361_",
  "_059362_",
  "_059364_",
  "_059366_",
  "_059367_",
  "_059370_",
  "_059373_",
  "_059374_",
  "_059375_",
  "_059376_",
  "_059377_",
  "_059387_",
  "_059388_",
  "_059392_",
  "_059393_",
  "_059395_",
  "_059396_",
  "_059398_",
  "_059399_",
  "_059401_",
  "_059402_",
  "_059405_",
  "_059408_",
  "_059410_",
  "_059412_",
  "_059413_",
  "_059415_",
  "_059416_",
  "_059418_",
  "_059419_",
  "_059421_",
  "_059423_",
  "_059424_",
  "_059426_",
  "_059427_",
  "_059429_",
  "_059430_",
  "_059431_",
  "_059432_",
  "_059434_",
  "_059435_",
  "_059438_",
  "_059439_",
  "_059440_",
  "_059441_",
  "_059442_",
  "_059444_",
  "_059445_",
  "_059448_",
  "_059449_",
  "_059450_",
  "_059451_",
  "_059452_",
  "_059453_",
  "_059455_",
  "_059456_",
  "_059458_",
  "_059459_",
  "_059460_",
  "_059461_",
  "_059462_",
  "_059463_",
  "_059464_",
  "_059465_",
  "_059466_",
  "_059467_",
  "_059468_",
  "_059469_",
  "_059470_",
  "_059471_",
  "_059472_",
  "_059473_",
  "_059474_",
  "_059475_",
  "_059476_",
  "_059477_",
  "_059478_",
  "_059479_",
  "_059480_",
  "_059481_",
  "_059483_",
  "_059484_",
  "_059485_",
  "_059486_",
  "_059489_",
  "_060127_",
  "_060128_",
  "_060129_",
  "_060130_",
  "_060131_",
  "_060132_",
  "_060134_",
  "_060135_",
  "_060138_",
  "_060139_",
  "_060140_",
  "_060141_",
  "_060142_",
  "_060143_",
  "_060144_",
  "_060145_",
  "_060146_",
  "_060147_",
  "_060148_",
  "_060149_",
  "_060150_",
  "_060151_",
  "_060152_",
  "_060153_",
  "_060154_",
  "_060155_",
  "_060156_",
  "_060157_",
  "_060158_",
  "_060159_",
  "_060160_",
  "_060161_",
  "_060162_",
  "_060165_",
  "_060166_",
  "_060167_",
  "_060168_",
  "_060169_",
  "_060170_",
  "_060171_",
  "_060172_",
  "_060173_",
  "_060174_",
  "_060175_",
  "_060176_",
  "_060177_",
  "_060178_",
  "_060179_",
  "_060180_",
  "_060181_",
  "_060182_",
  "_060250_",
  "_060251_",
  "_060253_",
  "_060254_",
  "_060255_",
  "_060256_",
  "_060257_",
  "_060259_",
  "_060262_",
  "_060263_",
  "_060264_",
  "_060265_",
  "_060266_",
  "_060267_",
  "_060270_",
  "_060271_",
  "_060274_",
  "_060275_",
  "_060276_",
  "_060277_",
  "_060280_",
  "_060281_",
  "_060283_",
  "_060284_",
  "_060286_",
  "_060287_",
  "_060288_",
  "_060289_",
  "_060292_",
  "_060293_",
  "_060297_",
  "_060298_",
  "_060299_",
  "_060300_",
  "_060301_",
  "_060302_",
  "_060303_",
  "_060304_",
  "_060305_",
  "_060306_",
  "_060307_",
  "_060308_",
  "_060309_",
  "_060312_",
  "_060313_",
  "_060314_",
  "_060315_",
  "_060316_",
  "_060317_",
  "_060318_",
  "_060319_",
  "_060322_",
  "_060323_",
  "_060325_",
  "_060326_",
  "_060327_",
  "_060328_",
  "_060329_",
  "_060330_",
  "_060331_",
  "_060332_",
  "_060333_",
  "_060334_",
  "_060335_",
  "_060336_",
  "_060337_",
  "_060338_",
  "_060339_",
  "_060340_",
  "_060342_",
  "_060343_",
  "_060345_",
  "_060346_",
  "_060347_",
  "_060348_",
  "_060349_",
  "_060350_",
  "_060351_",
  "_060352_",
  "_060355_",
  "_060356_",
  "_060357_",
  "_060358_",
  "_060359_",
  "_060360_",
  "_060361_",
  "_060362_",
  "_060363_",
  "_060364_",
  "_060365_",
  "_060366_",
  "_060367_",
  "_060368_",
  "_060369_",
  "_060370_",
  "_060371_",
  "_060372_",
  "_060415_",
  "_060416_",
  "_060417_",
  "_060418_",
  "_060419_",
  "_060420_",
  "_060421_",
  "_060422_",
  "_060423_",
  "_060424_",
  "_060425_",
  "_060426_",
  "_060427_",
  "_060428_",
  "_060429_",
  "_060612_",
  "_060613_",
  "_060614_",
  "_060615_",
  "_062329_",
  "_062330_",
  "_062331_",
  "_062662_",
  "_062663_",
  "_062664_",
  "_062665_",
  "_062666_",
  "_062667_",
  "_062668_",
  "_062670_",
  "_062671_",
  "_062672_",
  "_062673_",
  "_062674_",
  "_062675_",
  "_062676_",
  "_063211_",
  "_063255_",
  "_063256_",
  "_063269_",
  "_063270_",
  "_063271_",
  "_063272_",
  "_063273_",
  "_063274_",
  "_063275_",
  "_063276_",
  "_063288_",
  "_063289_",
  "_063985_",
  "_071500_",
  "_071501_",
  "_071504_",
  "_071505_",
  "_071508_",
  "_071509_",
  "_071510_",
  "_071511_",
  "_071512_",
  "_071513_",
  "_071514_",
  "_071515_",
  "_071516_",
  "_071517_",
  "_071518_",
  "_071519_",
  "_071520_",
  "_071521_",
  "_071522_",
  "_071523_",
  "_071524_",
  "_071525_",
  "_071526_",
  "_071527_",
  "_071528_",
  "_071529_",
  "_071530_",
  "_071531_",
  "_071532_",
  "_071533_",
  "_071534_",
  "_071535_",
  "_071536_",
  "_071537_",
  "_071538_",
  "_071539_",
  "_071540_",
  "_071541_",
  "_071542_",
  "_071543_",
  "_071544_",
  "_071545_",
  "_071546_",
  "_071547_",
  "_071548_",
  "_071549_",
  "_071550_",
  "_071551_",
  "_071552_",
  "_071553_",
  "_071554_",
  "_071555_",
  "_071556_",
  "_071557_",
  "_071558_",
  "_071559_",
  "_071560_",
  "_071561_",
  "_071562_",
  "_071563_",
  "_071564_",
  "_071565_",
  "_072467_",
  "_072469_",
  "_072471_",
  "_072472_",
  "_072473_",
  "_072475_",
  "_072477_",
  "_072478_",
  "_072479_",
  "_072480_",
  "_072481_",
  "_072483_",
  "_072484_",
  "_072487_",
  "_072488_",
  "_072492_",
  "_072494_",
  "_072495_",
  "_072497_",
  "_072499_",
  "_072501_",
  "_072503_",
  "_072504_",
  "_072506_",
  "_072508_",
  "_072509_",
  "_072510_",
  "_072511_",
  "_072512_",
  "_072514_",
  "_072516_",
  "_072517_",
  "_072518_",
  "_072520_",
  "_072693_",
  "_072694_",
  "_072695_",
  "_072696_",
  "_072697_",
  "_072698_",
  "_072699_",
  "_072700_",
  "_072701_",
  "_072702_",
  "_072703_",
  "_072704_",
  "_072705_",
  "_072744_",
  "_072745_",
  "_072746_",
  "_072747_",
  "_072748_",
  "_072749_",
  "_072750_",
  "_072751_",
  "_072752_",
  "_072753_",
  "_072754_",
  "_072755_",
  "_072756_",
  "_072757_",
  "_072759_",
  "_072760_",
  "_072762_",
  "_072763_",
  "_078262_",
  "_078263_",
  "_080683_",
  "_080684_",
  "_080689_",
  "_080690_",
  "_080696_",
  "_080698_",
  "_080702_",
  "_080703_",
  "_080706_",
  "_080707_",
  "_080709_",
  "_080710_",
  "_080712_",
  "_080713_",
  "_080715_",
  "_080716_",
  "_080718_",
  "_080719_",
  "_080721_",
  "_080722_",
  "_080724_",
  "_080725_",
  "_080727_",
  "_080728_",
  "_080730_",
  "_080731_",
  "_080733_",
  "_080734_",
  "_080736_",
  "_080737_",
  "_080738_",
  "_080739_",
  "_080741_",
  "_080742_",
  "_080744_",
  "_080745_",
  "_080747_",
  "_080748_",
  "_080750_",
  "_080751_",
  "_080753_",
  "_080754_",
  "_080756_",
  "_080757_",
  "_080759_",
  "_080760_",
  "_080762_",
  "_080764_",
  "_080765_",
  "_080767_",
  "_080768_",
  "_080770_",
  "_080771_",
  "_080773_",
  "_080774_",
  "_080775_",
  "_080776_",
  "_080777_",
  "_080778_",
  "_080779_",
  "_080780_",
  "_080782_",
  "_080783_",
  "_080784_",
  "_080785_",
  "_080786_",
  "_080789_",
  "_080790_",
  "_080793_",
  "_080794_",
  "_080796_",
  "_080797_",
  "_080801_",
  "_080802_",
  "_080804_",
  "_080805_",
  "_080807_",
  "_080808_",
  "_080810_",
  "_080812_",
  "_080813_",
  "_080815_",
  "_080816_",
  "_080818_",
  "_080819_",
  "_080821_",
  "_080822_",
  "_080824_",
  "_080825_",
  "_080827_",
  "_080828_",
  "_080829_",
  "_080830_",
  "_080831_",
  "_080833_",
  "_080834_",
  "_080835_",
  "_080836_",
  "_080838_",
  "_080839_",
  "_080841_",
  "_080842_",
  "_080843_",
  "_080844_",
  "_080845_",
  "_080847_",
  "_080848_",
  "_080850_",
  "_080851_",
  "_080853_",
  "_080854_",
  "_080856_",
  "_080858_",
  "_080859_",
  "_080861_",
  "_080862_",
  "_080864_",
  "_080865_",
  "_080867_",
  "_080868_",
  "_080870_",
  "_080871_",
  "_080872_",
  "_080873_",
  "_080874_",
  "_080876_",
  "_080877_",
  "_080878_",
  "_080880_",
  "_080881_",
  "_081251_",
  "_081252_",
  "_081255_",
  "_081256_",
  "_081259_",
  "_081260_",
  "_081262_",
  "_081263_",
  "_081264_",
  "_081265_",
  "_081266_",
  "_081267_",
  "_081271_",
  "_081272_",
  "_081273_",
  "_081276_",
  "_081277_",
  "_081278_",
  "_081279_",
  "_081280_",
  "_081281_",
  "_081282_",
  "_081283_",
  "_081284_",
  "_081285_",
  "_081286_",
  "_081287_",
  "_081288_",
  "_081289_",
  "_081290_",
  "_081291_",
  "_081292_",
  "_081293_",
  "_081294_",
  "_081295_",
  "_081296_",
  "_081297_",
  "_081298_",
  "_081299_",
  "_081300_",
  "_081301_",
  "_081302_",
  "_081303_",
  "_081304_",
  "_081305_",
  "_081306_",
  "_081307_",
  "_081308_",
  "_081309_",
  "_081310_",
  "_081311_",
  "_081312_",
  "_081313_",
  "_081314_",
  "_081315_",
  "_081316_",
  "_081317_",
  "_081318_",
  "_081319_",
  "_081320_",
  "_081321_",
  "_081322_",
  "_081323_",
  "_081324_",
  "_081325_",
  "_081326_",
  "_081422_",
  "_081423_",
  "_081425_",
  "_081426_",
  "_081427_",
  "_081428_",
  "_081429_",
  "_081430_",
  "_081431_",
  "_081432_",
  "_081433_",
  "_081434_",
  "_081437_",
  "_081438_",
  "_081439_",
  "_081440_",
  "_081441_",
  "_081442_",
  "_081443_",
  "_081444_",
  "_081446_",
  "_081447_",
  "_081448_",
  "_081449_",
  "_081450_",
  "_081451_",
  "_081452_",
  "_081453_",
  "_081454_",
  "_081455_",
  "_081456_",
  "_081457_",
  "_081458_",
  "_081459_",
  "_081460_",
  "_081461_",
  "_081462_",
  "_081463_",
  "_081464_",
  "_081465_",
  "_081466_",
  "_081467_",
  "_081468_",
  "_081469_",
  "_081470_",
  "_081471_",
  "_081472_",
  "_081473_",
  "_081474_",
  "_081475_",
  "_081476_",
  "_081477_",
  "_081478_",
  "_081479_",
  "_081480_",
  "_081481_",
  "_081482_",
  "_081483_",
  "fanout22564",
  "fanout22577",
  "fanout22652",
  "fanout22786",
  "fanout23508",
  "fanout26820",
  "fanout26872",
  "fanout26918",
  "fanout26930",
  "hold25844",
  "hold28670",
  "hold28795",
  "hold28798",
  "hold28818",
  "hold28865",
  "hold29089",
  "hold29344",
  "hold29494",
  "hold29601",
  "hold29607",
  "load_slew21637",
  "load_slew21746",
  "load_slew22037",
  "load_slew22234",
  "load_slew22308",
  "load_slew23470",
  "load_slew26507",
  "load_slew26611",
  "rebuffer10583",
  "rebuffer10586",
  "rebuffer10588",
  "rebuffer10953",
  "rebuffer11360",
  "rebuffer11915",
  "rebuffer11916",
  "rebuffer11917",
  "rebuffer11918",
  "rebuffer11919",
  "rebuffer11920",
  "rebuffer12143",
  "rebuffer12144",
  "rebuffer12145",
  "rebuffer12146",
  "rebuffer12147",
  "rebuffer12148",
  "rebuffer12149",
  "rebuffer12150",
  "rebuffer12151",
  "rebuffer12152",
  "rebuffer12458",
  "rebuffer12683",
  "rebuffer12684",
  "rebuffer12685",
  "rebuffer12686",
  "rebuffer12687",
  "rebuffer12688",
  "rebuffer12689",
  "rebuffer12690",
  "rebuffer12691",
  "rebuffer12692",
  "rebuffer12693",
  "rebuffer12694",
  "rebuffer12695",
  "rebuffer12696",
  "rebuffer12839",
  "rebuffer12841",
  "rebuffer12842",
  "rebuffer13192",
  "rebuffer13200",
  "rebuffer13203",
  "rebuffer13204",
  "rebuffer13205",
  "rebuffer13206",
  "rebuffer13207",
  "rebuffer13208",
  "rebuffer13209",
  "rebuffer13210",
  "rebuffer13211",
  "rebuffer13212",
  "rebuffer13213",
  "rebuffer13214",
  "rebuffer13215",
  "rebuffer13216",
  "rebuffer13220",
  "rebuffer13221",
  "rebuffer13385",
  "rebuffer13386",
  "rebuffer13388",
  "rebuffer13389",
  "rebuffer13390",
  "rebuffer13391",
  "rebuffer13392",
  "rebuffer13393",
  "rebuffer13395",
  "rebuffer13399",
  "rebuffer13400",
  "rebuffer13401",
  "rebuffer13402",
  "rebuffer13403",
  "rebuffer13404",
  "rebuffer13405",
  "rebuffer13406",
  "rebuffer13407",
  "rebuffer13408",
  "rebuffer13409",
  "rebuffer13411",
  "rebuffer13412",
  "rebuffer13413",
  "rebuffer13414",
  "rebuffer13415",
  "rebuffer13968",
  "rebuffer13969",
  "rebuffer13970",
  "rebuffer18488",
  "rebuffer18492",
  "rebuffer18592",
  "rebuffer18593",
  "rebuffer18594",
  "rebuffer19554",
  "rebuffer19625",
  "rebuffer19846",
  "rebuffer19954",
  "rebuffer19955",
  "rebuffer19956",
  "rebuffer19959",
  "rebuffer20071",
  "rebuffer20347",
  "rebuffer20412",
  "rebuffer20413",
  "rebuffer20414",
  "rebuffer20415",
  "rebuffer20416",
  "rebuffer20745",
  "rebuffer24002",
  "rebuffer24061",
  "rebuffer24263",
  "rebuffer24264",
  "rebuffer24265",
  "rebuffer24281",
  "rebuffer25349",
  "rebuffer2985",
  "rebuffer2987",
  "rebuffer2988",
  "rebuffer2990",
  "rebuffer3084",
  "rebuffer3085",
  "rebuffer3086",
  "rebuffer3087",
  "rebuffer3088",
  "rebuffer3089",
  "rebuffer3090",
  "rebuffer3091",
  "rebuffer3098",
  "rebuffer3112",
  "rebuffer3122",
  "rebuffer3123",
  "rebuffer3225",
  "rebuffer3246",
  "rebuffer3247",
  "rebuffer3249",
  "rebuffer3250",
  "rebuffer8514",
  "rebuffer8582",
  "rebuffer8816",
  "rebuffer8817",
  "rebuffer8828",
  "rebuffer8855",
  "rebuffer9608",
  "remap24421",
  "remap24487",
  "remap24500",
  "remap24514",
  "remap24515",
  "remap24516",
  "remap24517",
  "remap25698",
  "u_dma.current_fenced[0]$_DFF_PP0_",
  "u_dma.current_fenced[1]$_DFF_PP0_",
  "u_dma.front_fenced[0]$_DFF_PP0_",
  "u_dma.front_fenced[1]$_DFF_PP0_",
  "u_dma.front_index[0]$_DFFE_PP0P_",
  "u_dma.front_index[1]$_DFFE_PP0P_",
  "u_dma.front_index[2]$_DFFE_PP0P_",
  "u_dma.front_index[3]$_DFFE_PP0P_",
  "u_dma.front_reads[0][0]$_DFF_PP0_",
  "u_dma.front_reads[0][1]$_DFF_PP0_",
  "u_dma.front_reads[0][2]$_DFF_PP0_",
  "u_dma.front_reads[1][0]$_DFF_PP0_",
  "u_dma.front_reads[1][1]$_DFF_PP0_",
  "u_dma.front_reads[1][2]$_DFF_PP0_",
  "u_dma.front_request[0]$_DFFE_PP0P_",
  "u_dma.front_request[10]$_DFFE_PP0P_",
  "u_dma.front_request[11]$_DFFE_PP0P_",
  "u_dma.front_request[12]$_DFFE_PP0P_",
  "u_dma.front_request[13]$_DFFE_PP0P_",
  "u_dma.front_request[14]$_DFFE_PP0P_",
  "u_dma.front_request[1]$_DFFE_PP0P_",
  "u_dma.front_request[2]$_DFFE_PP0P_",
  "u_dma.front_request[3]$_DFFE_PP0P_",
  "u_dma.front_request[4]$_DFFE_PP0P_",
  "u_dma.front_request[5]$_DFFE_PP0P_",
  "u_dma.front_request[6]$_DFFE_PP0P_",
  "u_dma.front_request[7]$_DFFE_PP0P_",
  "u_dma.front_request[8]$_DFFE_PP0P_",
  "u_dma.front_request[9]$_DFFE_PP0P_",
  "u_dma.front_tile[0]$_DFFE_PP0P_",
  "u_dma.front_tile[1]$_DFFE_PP0P_",
  "u_dma.front_valid$_DFFE_PP0P_",
  "u_dma.front_writes[0][0]$_DFF_PP0_",
  "u_dma.front_writes[0][1]$_DFF_PP0_",
  "u_dma.front_writes[0][2]$_DFF_PP0_",
  "u_dma.front_writes[1][0]$_DFF_PP0_",
  "u_dma.front_writes[1][1]$_DFF_PP0_",
  "u_dma.front_writes[1][2]$_DFF_PP0_",
  "u_dma.g_bank[0].kind_fence[0]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_fence[1]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_store[0]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_store[1]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_valid[0]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_valid[1]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_fence[0]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_fence[1]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_store[0]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_store[1]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_valid[0]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_valid[1]$_DFFE_PP0P_",
  "u_dma.hold_row[0][0]$_DFFE_PP0P_",
  "u_dma.hold_row[0][1]$_DFFE_PP0P_",
  "u_dma.hold_row[0][2]$_DFFE_PP0P_",
  "u_dma.hold_row[0][3]$_DFFE_PP0P_",
  "u_dma.hold_row[0][4]$_DFFE_PP0P_",
  "u_dma.hold_row[0][5]$_DFFE_PP0P_",
  "u_dma.hold_row[0][6]$_DFFE_PP0P_",
  "u_dma.hold_row[0][7]$_DFFE_PP0P_",
  "u_dma.hold_row[1][0]$_DFFE_PP0P_",
  "u_dma.hold_row[1][1]$_DFFE_PP0P_",
  "u_dma.hold_row[1][2]$_DFFE_PP0P_",
  "u_dma.hold_row[1][3]$_DFFE_PP0P_",
  "u_dma.hold_row[1][4]$_DFFE_PP0P_",
  "u_dma.hold_row[1][5]$_DFFE_PP0P_",
  "u_dma.hold_row[1][6]$_DFFE_PP0P_",
  "u_dma.hold_row[1][7]$_DFFE_PP0P_",
  "u_dma.load_tile[0]$_DFF_PP0_",
  "u_dma.load_tile[1]$_DFF_PP0_",
  "u_dma.port_tile[0]$_DFFE_PP0P_",
  "u_dma.port_tile[1]$_DFFE_PP0P_",
  "u_dma.read_area$_DFFE_PP0P_",
  "u_dma.read_index[0]$_DFFE_PP0P_",
  "u_dma.read_index[1]$_DFFE_PP0P_",
  "u_dma.read_index[2]$_DFFE_PP0P_",
  "u_dma.read_index[3]$_DFFE_PP0P_",
  "u_dma.stage1_index[0]$_DFF_PP0_",
  "u_dma.stage1_index[1]$_DFF_PP0_",
  "u_dma.stage1_index[2]$_DFF_PP0_",
  "u_dma.stage1_index[3]$_DFF_PP0_",
  "u_dma.stage1_slot[0]$_DFF_PP0_",
  "u_dma.stage1_slot[1]$_DFF_PP0_",
  "u_dma.stage1_slot[2]$_DFF_PP0_",
  "u_dma.stage1_slot[3]$_DFF_PP0_",
  "u_dma.stage1_slot[4]$_DFF_PP0_",
  "u_dma.stage1_slot[5]$_DFF_PP0_",
  "u_dma.stage1_tile[0]$_DFF_PP0_",
  "u_dma.stage1_tile[1]$_DFF_PP0_",
  "u_dma.stage1_valid$_DFF_PP0_",
  "u_dma.stage2_index[2]$_DFF_PP0_",
  "u_dma.stage2_index[3]$_DFF_PP0_",
  "u_dma.stage2_slot[0]$_DFF_PP0_",
  "u_dma.stage2_slot[1]$_DFF_PP0_",
  "u_dma.stage2_slot[2]$_DFF_PP0_",
  "u_dma.stage2_slot[3]$_DFF_PP0_",
  "u_dma.stage2_slot[4]$_DFF_PP0_",
  "u_dma.stage2_slot[5]$_DFF_PP0_",
  "u_dma.stage2_tile[0]$_DFF_PP0_",
  "u_dma.stage2_tile[1]$_DFF_PP0_",
  "u_dma.stage3_index[2]$_DFF_PP0_",
  "u_dma.stage3_index[3]$_DFF_PP0_",
  "u_dma.stage3_slot[0]$_DFF_PP0_",
  "u_dma.stage3_slot[1]$_DFF_PP0_",
  "u_dma.stage3_slot[2]$_DFF_PP0_",
  "u_dma.stage3_slot[3]$_DFF_PP0_",
  "u_dma.stage3_slot[4]$_DFF_PP0_",
  "u_dma.stage3_slot[5]$_DFF_PP0_",
  "u_xbar.g_store_target[0].u_arbiter.tile_served[0]$_DFFE_PP0P_",
  "u_xbar.g_store_target[0].u_arbiter.tile_served[1]$_DFFE_PP0P_",
  "u_xbar.g_store_target[0].u_arbiter.tile_served[2]$_DFFE_PP0P_",
  "u_xbar.g_store_target[1].u_arbiter.tile_served[0]$_DFFE_PP0P_",
  "u_xbar.g_store_target[1].u_arbiter.tile_served[1]$_DFFE_PP0P_",
  "u_xbar.g_store_target[1].u_arbiter.tile_served[2]$_DFFE_PP0P_",
]
reason = "A2 is a functional ECO on the routed A layout: it removes the 1224 cells whose logic the change replaces or leaves without loads, and puts its 112 new flops and 0 moved flops on their unit's gated clock; every other A cell, the ports, pins, pin order, outline and the rest of the clock tree stay"
