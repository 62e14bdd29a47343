# Frozen release 1.1 layout of the ECO's sign-off configuration
# Written by flow/eco_cones.py (make eco-patch); the except list holds the
# start cells that the patch removes.
[frozen]
start = "build/flow/k2/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_54475_",
  "_54476_",
  "_54477_",
  "_54478_",
  "_54479_",
  "_54495_",
  "_54497_",
  "_54498_",
  "_54503_",
  "_54506_",
  "_54508_",
  "_54509_",
  "_54510_",
  "_54520_",
  "_54521_",
  "_54522_",
  "_54523_",
  "_54524_",
  "_54526_",
  "_54536_",
  "_54537_",
  "_54538_",
  "_54540_",
  "_54541_",
  "_54551_",
  "_54554_",
  "_54555_",
  "_54565_",
  "_54568_",
  "_54569_",
  "_54579_",
  "_54582_",
  "_54592_",
  "_54594_",
  "_54596_",
  "_54606_",
  "_54608_",
  "_54609_",
  "_54619_",
  "_54622_",
  "_54623_",
  "_54624_",
  "_54634_",
  "_54636_",
  "_54646_",
  "_54649_",
  "_54650_",
  "_54662_",
  "_54664_",
  "_54674_",
  "_54676_",
  "_54679_",
  "_54689_",
  "_54691_",
  "_54700_",
  "_54703_",
  "_54712_",
  "_54714_",
  "_54715_",
  "_54727_",
  "_54757_",
  "_54760_",
  "_54761_",
  "_54773_",
  "_54781_",
  "_54797_",
  "_54807_",
  "_54812_",
  "_54813_",
  "_54814_",
  "_54816_",
  "_54817_",
  "_54818_",
  "_54820_",
  "_54827_",
  "_54828_",
  "_54831_",
  "_54832_",
  "_54833_",
  "_54845_",
  "_54853_",
  "_54857_",
  "_54858_",
  "_54859_",
  "_54860_",
  "_54862_",
  "_54867_",
  "_54868_",
  "_54869_",
  "_54871_",
  "_54872_",
  "_54873_",
  "_54885_",
  "_54908_",
  "_54916_",
  "_54930_",
  "_54937_",
  "_54954_",
  "_54963_",
  "_54965_",
  "_54975_",
  "_54986_",
  "_54987_",
  "_54988_",
  "_54992_",
  "_54998_",
  "_54999_",
  "_55000_",
  "_55004_",
  "_55005_",
  "_55006_",
  "_55009_",
  "_55015_",
  "_55021_",
  "_55022_",
  "_55023_",
  "_55091_",
  "_55097_",
  "_55098_",
  "_55102_",
  "_55103_",
  "_55104_",
  "_55107_",
  "_55114_",
  "_55115_",
  "_55116_",
  "_55120_",
  "_55121_",
  "_55122_",
  "_55128_",
  "_55133_",
  "_55137_",
  "_55138_",
  "_55140_",
  "_55141_",
  "_55142_",
  "_55572_",
  "_57480_",
  "_57481_",
  "_57485_",
  "_57490_",
  "_57491_",
  "_57493_",
  "_57494_",
  "_57496_",
  "_57499_",
  "_57501_",
  "_57503_",
  "_57505_",
  "_57507_",
  "_57509_",
  "_57511_",
  "_57513_",
  "_57515_",
  "_57517_",
  "_57519_",
  "_57521_",
  "_57524_",
  "_57528_",
  "_57529_",
  "_57530_",
  "_57531_",
  "_57532_",
  "_57533_",
  "_57535_",
  "_57537_",
  "_57538_",
  "_57539_",
  "_57540_",
  "_57541_",
  "_57542_",
  "_57543_",
  "_57544_",
  "_57545_",
  "_57546_",
  "_57547_",
  "_57548_",
  "_57549_",
  "_57550_",
  "_57553_",
  "_57554_",
  "_57557_",
  "_57558_",
  "_57561_",
  "_57562_",
  "_57565_",
  "_57567_",
  "_57568_",
  "_57569_",
  "_57570_",
  "_57571_",
  "_57572_",
  "_57573_",
  "_57574_",
  "_57575_",
  "_57576_",
  "_57577_",
  "_57578_",
  "_57579_",
  "_57580_",
  "_57581_",
  "_57582_",
  "_57583_",
  "_57584_",
  "_57585_",
  "_57586_",
  "_58220_",
  "_58221_",
  "_58225_",
  "_58230_",
  "_58231_",
  "_58233_",
  "_58234_",
  "_58236_",
  "_58238_",
  "_58240_",
  "_58242_",
  "_58244_",
  "_58246_",
  "_58248_",
  "_58250_",
  "_58252_",
  "_58254_",
  "_58256_",
  "_58258_",
  "_58260_",
  "_58262_",
  "_58263_",
  "_58264_",
  "_58265_",
  "_58266_",
  "_58267_",
  "_58268_",
  "_58269_",
  "_58270_",
  "_58273_",
  "_58274_",
  "_58275_",
  "_58276_",
  "_58277_",
  "_58278_",
  "_58279_",
  "_58280_",
  "_58281_",
  "_58282_",
  "_58283_",
  "_58284_",
  "_58285_",
  "_58286_",
  "_58287_",
  "_58288_",
  "_58289_",
  "_58290_",
  "_58291_",
  "_58292_",
  "_58293_",
  "_58294_",
  "_58295_",
  "_58298_",
  "_58299_",
  "_58300_",
  "_58301_",
  "_58302_",
  "_58303_",
  "_58304_",
  "_58305_",
  "_58306_",
  "_58307_",
  "_58308_",
  "_58309_",
  "_58310_",
  "_58311_",
  "_58312_",
  "_58313_",
  "_58314_",
  "_58315_",
  "_58316_",
  "_58317_",
  "_58318_",
  "_58319_",
  "_58943_",
  "_58944_",
  "_58947_",
  "_58950_",
  "_58951_",
  "_58953_",
  "_58954_",
  "_58956_",
  "_58958_",
  "_58960_",
  "_58962_",
  "_58964_",
  "_58966_",
  "_58973_",
  "_58975_",
  "_58977_",
  "_58979_",
  "_58981_",
  "_58983_",
  "_58985_",
  "_58986_",
  "_58987_",
  "_58988_",
  "_58989_",
  "_58990_",
  "_58991_",
  "_58992_",
  "_58993_",
  "_58994_",
  "_58995_",
  "_58996_",
  "_58997_",
  "_58998_",
  "_58999_",
  "_59000_",
  "_59001_",
  "_59002_",
  "_59003_",
  "_59004_",
  "_59006_",
  "_59007_",
  "_59008_",
  "_59011_",
  "_59012_",
  "_59015_",
  "_59016_",
  "_59019_",
  "_59020_",
  "_59023_",
  "_59024_",
  "_59025_",
  "_59026_",
  "_59027_",
  "_59028_",
  "_59029_",
  "_59030_",
  "_59031_",
  "_59032_",
  "_59033_",
  "_59034_",
  "_59035_",
  "_59036_",
  "_59037_",
  "_59038_",
  "_59039_",
  "_59040_",
  "_59041_",
  "_60224_",
  "_60225_",
  "_60226_",
  "_60227_",
  "_60228_",
  "_60229_",
  "_60230_",
  "_60231_",
  "_60232_",
  "_60233_",
  "_60234_",
  "_60235_",
  "_60236_",
  "_60237_",
  "_60238_",
  "_60239_",
  "_60240_",
  "_60241_",
  "_60242_",
  "_60243_",
  "_60244_",
  "_60245_",
  "_60246_",
  "_60247_",
  "_60248_",
  "_60249_",
  "_60250_",
  "_60251_",
  "_60252_",
  "_60253_",
  "_60254_",
  "_60255_",
  "_68269_",
  "_68270_",
  "_68271_",
  "_68272_",
  "_68273_",
  "_68274_",
  "_68275_",
  "_68276_",
  "_68277_",
  "_68278_",
  "_68279_",
  "_68280_",
  "_68281_",
  "_68282_",
  "_68283_",
  "rebuffer10726",
  "rebuffer12465",
  "rebuffer12492",
  "rebuffer12493",
  "rebuffer3678",
  "rebuffer3686",
  "rebuffer3783",
  "rebuffer3786",
  "rebuffer5397",
  "rebuffer5589",
  "rebuffer5619",
  "rebuffer5665",
  "rebuffer5696",
  "rebuffer5736",
  "rebuffer5737",
  "rebuffer5861",
  "rebuffer5864",
  "rebuffer5865",
  "rebuffer6017",
  "rebuffer6022",
  "rebuffer8510",
  "remap12860",
  "remap12861",
  "remap13086",
  "remap13087",
  "remap13121",
  "remap13183",
  "remap13184",
  "remap13185",
  "remap13186",
  "remap13235",
  "remap13265",
  "remap13295",
  "remap13345",
  "remap13348",
  "remap13374",
  "remap13375",
  "remap13376",
  "remap13404",
  "remap13405",
  "remap13447",
  "remap13711",
  "remap13801",
  "remap13802",
  "remap13803",
  "remap13819",
  "remap13849",
  "remap13850",
  "remap13851",
  "remap13868",
  "remap13869",
  "remap13870",
  "remap13889",
  "remap15231",
  "remap15239",
  "remap15240",
  "remap15241",
]
reason = "the cells listed drove only the logic of the changed endpoints, which the patch replaces, and are removed with it"
