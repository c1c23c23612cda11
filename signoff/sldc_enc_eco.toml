include = ["signoff/sldc_enc.limits.toml", "signoff/sldc_enc.common.toml"]
name = "sldc_enc_eco"
design = "design.json"

# The frozen design's final netlist is the reference, so equiv proves the ECO equal to it
[files]
synth = "build/flow/6_final.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# Corners of the updated kit: Liberty without the banned cells, and the extraction rules with
# Metal2 to Metal5 capacitance raised by 10%, both written by scripts/kit_update.py. The banned
# cells' own Liberty is read beside it only so that the frozen netlist, the equivalence reference,
# can be read; the ECO's netlist holds none of them (make check-banned).

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["build/kit_update/banned_sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "build/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["build/kit_update/banned_sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "build/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["build/kit_update/banned_sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# Frozen layout, written by scripts/eco_except.py
# Every XOR2, XNOR2 and MUX4 instance of the frozen layout is removed and replaced by cells of
# the updated library, and the routed repair moves a few cells that it resized for the raised
# capacitance (the list's tail); every other cell keeps its place.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the listed instances are the banned cells that the kit update removes, replaced cone by cone by flow/eco_replace.py, then the cells that the routed repair resized and moved for the raised capacitance"
except = [
  "_106904_",
  "_106911_",
  "_106919_",
  "_106928_",
  "_106934_",
  "_106941_",
  "_106946_",
  "_107011_",
  "_107031_",
  "_107037_",
  "_107055_",
  "_107061_",
  "_107129_",
  "_107215_",
  "_107313_",
  "_107317_",
  "_107341_",
  "_107369_",
  "_107457_",
  "_107478_",
  "_107497_",
  "_107508_",
  "_107764_",
  "_107766_",
  "_107768_",
  "_107770_",
  "_107853_",
  "_108422_",
  "_108445_",
  "_108450_",
  "_108529_",
  "_108531_",
  "_108533_",
  "_108535_",
  "_108574_",
  "_109061_",
  "_109607_",
  "_109620_",
  "_109626_",
  "_109638_",
  "_109678_",
  "_109695_",
  "_109730_",
  "_109778_",
  "_109806_",
  "_109854_",
  "_109895_",
  "_109923_",
  "_109926_",
  "_109939_",
  "_109945_",
  "_109993_",
  "_110378_",
  "_110391_",
  "_110396_",
  "_110413_",
  "_112477_",
  "_112497_",
  "_112516_",
  "_112534_",
  "_112549_",
  "_112560_",
  "_112568_",
  "_112574_",
  "_112591_",
  "_112599_",
  "_112605_",
  "_112629_",
  "_112636_",
  "_112643_",
  "_112649_",
  "_112663_",
  "_112670_",
  "_112676_",
  "_112682_",
  "_112696_",
  "_112705_",
  "_112715_",
  "_112724_",
  "_113161_",
  "_113164_",
  "_113166_",
  "_113168_",
  "_113314_",
  "_113363_",
  "_113423_",
  "_113470_",
  "_113504_",
  "_115013_",
  "_115385_",
  "_115413_",
  "_115419_",
  "_115424_",
  "_115429_",
  "_115445_",
  "_115499_",
  "_115516_",
  "_117655_",
  "_117663_",
  "_117669_",
  "_117679_",
  "_117744_",
  "_117963_",
  "_117965_",
  "_117971_",
  "_118882_",
  "_118885_",
  "_118888_",
  "_118891_",
  "_118969_",
  "_118980_",
  "_119063_",
  "_119072_",
  "_119105_",
  "_119119_",
  "_119135_",
  "_119166_",
  "_119201_",
  "_119522_",
  "_119928_",
  "_120163_",
  "_120280_",
  "_120611_",
  "_120632_",
  "_120644_",
  "_120656_",
  "_122109_",
  "_122197_",
  "_122459_",
  "_122639_",
  "_122679_",
  "_122928_",
  "_123235_",
  "_123237_",
  "_123244_",
  "_123246_",
  "_123248_",
  "_123538_",
  "_123540_",
  "_123556_",
  "_123564_",
  "_123566_",
  "_123570_",
  "_123577_",
  "_123805_",
  "_123807_",
  "_123814_",
  "_123816_",
  "_123818_",
  "_124099_",
  "_124113_",
  "_124137_",
  "_124139_",
  "_124143_",
  "_124145_",
  "_124149_",
  "_124153_",
  "_124617_",
  "_124724_",
  "_124819_",
  "_125051_",
  "_125823_",
  "_125827_",
  "_125920_",
  "_125926_",
  "_125931_",
  "_125938_",
  "_125960_",
  "_125972_",
  "_125986_",
  "_126049_",
  "_126471_",
  "_126479_",
  "_126485_",
  "_126507_",
  "_126532_",
  "_126579_",
  "_126765_",
  "_126771_",
  "_126778_",
  "_126786_",
  "_126791_",
  "_126796_",
  "_126798_",
  "_126803_",
  "_126805_",
  "_126810_",
  "_126812_",
  "_126817_",
  "_126819_",
  "_126824_",
  "_126826_",
  "_126831_",
  "_126833_",
  "_126838_",
  "_126840_",
  "_126845_",
  "_126847_",
  "_126881_",
  "_126883_",
  "_126890_",
  "_126892_",
  "_126894_",
  "_127211_",
  "_127218_",
  "_127233_",
  "_127245_",
  "_127247_",
  "_127249_",
  "_127253_",
  "_127257_",
  "_128013_",
  "_128033_",
  "_128052_",
  "_128073_",
  "_128083_",
  "_128110_",
  "_128481_",
  "_128601_",
  "_128614_",
  "_128620_",
  "_128634_",
  "_128764_",
  "_128771_",
  "_128794_",
  "_128803_",
  "_128924_",
  "_129221_",
  "_129279_",
  "_129285_",
  "_129324_",
  "_129326_",
  "_129333_",
  "_129335_",
  "_129337_",
  "_129536_",
  "_129540_",
  "_129546_",
  "_129561_",
  "_129563_",
  "_129565_",
  "_129567_",
  "_129573_",
  "_129576_",
  "_129582_",
  "_130673_",
  "_130679_",
  "_130684_",
  "_130691_",
  "_130735_",
  "_130760_",
  "_130775_",
  "_130791_",
  "_132727_",
  "_132752_",
  "_132760_",
  "_134522_",
  "_134534_",
  "_134542_",
  "_134552_",
  "_134617_",
  "_134832_",
  "_134837_",
  "_134845_",
  "_135140_",
  "_135158_",
  "_135166_",
  "_135172_",
  "_135446_",
  "_135550_",
  "_135558_",
  "_135565_",
  "_135635_",
  "_135639_",
  "_135658_",
  "_135665_",
  "_135684_",
  "_135718_",
  "_135721_",
  "_136212_",
  "_136214_",
  "_136222_",
  "_136228_",
  "_136232_",
  "_136665_",
  "_136678_",
  "_136708_",
  "_136736_",
  "_136748_",
  "_136760_",
  "_136765_",
  "_136828_",
  "_137903_",
  "_138144_",
  "_138156_",
  "_138191_",
  "_138218_",
  "_138231_",
  "_139743_",
  "_139830_",
  "_140271_",
  "_140308_",
  "_140694_",
  "_141200_",
  "_141202_",
  "_141215_",
  "_141221_",
  "_141228_",
  "_141248_",
  "_141267_",
  "_141644_",
  "_141646_",
  "_141648_",
  "_141664_",
  "_141721_",
  "_142326_",
  "_142333_",
  "_142341_",
  "_142350_",
  "_142356_",
  "_142364_",
  "_142369_",
  "_142374_",
  "_142376_",
  "_142381_",
  "_142383_",
  "_142388_",
  "_142390_",
  "_142395_",
  "_142397_",
  "_142402_",
  "_142404_",
  "_142409_",
  "_142411_",
  "_142416_",
  "_142418_",
  "_142423_",
  "_142425_",
  "_142479_",
  "_142786_",
  "_143349_",
  "_143399_",
  "_143566_",
  "_145034_",
  "_145042_",
  "_145048_",
  "_145058_",
  "_145119_",
  "_145123_",
  "_145337_",
  "_145339_",
  "_145345_",
  "_145924_",
  "_145975_",
  "_146010_",
  "_146019_",
  "_146027_",
  "_146037_",
  "_146069_",
  "_146095_",
  "_146103_",
  "_146120_",
  "_146265_",
  "_146277_",
  "_146321_",
  "_146360_",
  "_146394_",
  "_146407_",
  "_146417_",
  "_146430_",
  "_146700_",
  "_146747_",
  "_147635_",
  "_148012_",
  "_148034_",
  "_148061_",
  "_149555_",
  "_149653_",
  "_150081_",
  "_150133_",
  "_150410_",
  "_150468_",
  "_150563_",
  "_150572_",
  "_150765_",
  "_150767_",
  "_150989_",
  "_151009_",
  "_151036_",
  "_151043_",
  "_151064_",
  "_151225_",
  "_151246_",
  "_151262_",
  "_151341_",
  "_151362_",
  "_151391_",
  "_151398_",
  "_151407_",
  "_151414_",
  "_151484_",
  "_151493_",
  "_151502_",
  "_151504_",
  "_151509_",
  "_151511_",
  "_151516_",
  "_151518_",
  "_151523_",
  "_151525_",
  "_151530_",
  "_151532_",
  "_151537_",
  "_151539_",
  "_151544_",
  "_151546_",
  "_151551_",
  "_151553_",
  "_151556_",
  "_151789_",
  "_151796_",
  "_151811_",
  "_151815_",
  "_151830_",
  "_151838_",
  "_151851_",
  "_151853_",
  "_151873_",
  "_152333_",
  "_152450_",
  "_152515_",
  "_152585_",
  "_152587_",
  "_152589_",
  "_152626_",
  "_152628_",
  "_152634_",
  "_152644_",
  "_152654_",
  "_152656_",
  "_152660_",
  "_152662_",
  "_152666_",
  "_153103_",
  "_153435_",
  "_154065_",
  "_154082_",
  "_154084_",
  "_154126_",
  "_154133_",
  "_154168_",
  "_154186_",
  "_154663_",
  "_154679_",
  "_154692_",
  "_154704_",
  "_154720_",
  "_154734_",
  "_154747_",
  "_154757_",
  "_154770_",
  "_154836_",
  "_154855_",
  "_154899_",
  "_155231_",
  "_156210_",
  "_156224_",
  "_156302_",
  "_157789_",
  "_158299_",
  "_158343_",
  "_158622_",
  "_158677_",
  "_158921_",
  "_159759_",
  "_159765_",
  "_159773_",
  "_159782_",
  "_159787_",
  "_159792_",
  "_159797_",
  "_159799_",
  "_159804_",
  "_159806_",
  "_159811_",
  "_159813_",
  "_159818_",
  "_159820_",
  "_159825_",
  "_159827_",
  "_159832_",
  "_159834_",
  "_159839_",
  "_159841_",
  "_159846_",
  "_159848_",
  "_160034_",
  "_160054_",
  "_160095_",
  "_160097_",
  "_160099_",
  "_160101_",
  "_160103_",
  "_160460_",
  "_160587_",
  "_160617_",
  "_160664_",
  "_160694_",
  "_161181_",
  "_161326_",
  "_161332_",
  "_161411_",
  "_161419_",
  "_161473_",
  "_161482_",
  "_161491_",
  "_161499_",
  "_161564_",
  "_161582_",
  "_161600_",
  "_161672_",
  "_161681_",
  "_161684_",
  "_161771_",
  "_161792_",
  "_162096_",
  "_162105_",
  "_162156_",
  "_162159_",
  "_162203_",
  "_162369_",
  "_162380_",
  "_162387_",
  "_162397_",
  "_162400_",
  "_162410_",
  "_162429_",
  "_162588_",
  "_162676_",
  "_162807_",
  "_162815_",
  "_163375_",
  "_163381_",
  "_163492_",
  "_163494_",
  "_163550_",
  "_163603_",
  "_163637_",
  "_163702_",
  "_163706_",
  "_163940_",
  "_164035_",
  "_164104_",
  "_164207_",
  "_164461_",
  "_164523_",
  "_164551_",
  "_164636_",
  "_164647_",
  "_164710_",
  "_164849_",
  "_164857_",
  "_164863_",
  "_164869_",
  "_164879_",
  "_164889_",
  "_164891_",
  "_164895_",
  "_164897_",
  "_164901_",
  "_164912_",
  "_164916_",
  "_164938_",
  "_164978_",
  "_164985_",
  "_165088_",
  "_165090_",
  "_165109_",
  "_165112_",
  "_165159_",
  "_165167_",
  "_165181_",
  "_165199_",
  "_165237_",
  "_165303_",
  "_165367_",
  "_165369_",
  "_165377_",
  "_165387_",
  "_165418_",
  "_165494_",
  "_165509_",
  "_165614_",
  "_165616_",
  "_166044_",
  "_166059_",
  "_166061_",
  "_166175_",
  "_166177_",
  "_166179_",
  "_166186_",
  "_166188_",
  "_166191_",
  "_166195_",
  "_166206_",
  "_166209_",
  "_166213_",
  "_166215_",
  "_166247_",
  "_166249_",
  "_166251_",
  "_166256_",
  "_166303_",
  "_166305_",
  "_166307_",
  "_166313_",
  "_166382_",
  "_166386_",
  "_166390_",
  "_166394_",
  "_166400_",
  "_166404_",
  "_166408_",
  "_166412_",
  "_166577_",
  "_166861_",
  "_166880_",
  "_166926_",
  "_166945_",
  "_166964_",
  "_167014_",
  "_167018_",
  "_167022_",
  "_167026_",
  "_167032_",
  "_167036_",
  "_167040_",
  "_167044_",
  "_167052_",
  "_167056_",
  "_167060_",
  "_167064_",
  "_167070_",
  "_167074_",
  "_167078_",
  "_167082_",
  "_167134_",
  "_167136_",
  "_167138_",
  "_167141_",
  "_167179_",
  "_167324_",
  "_167376_",
  "_167536_",
  "_167540_",
  "_167565_",
  "_167569_",
  "_167577_",
  "_167634_",
  "_167653_",
  "_167662_",
  "_167669_",
  "_167799_",
  "_167818_",
  "_167840_",
  "_167859_",
  "_167882_",
  "_167901_",
  "_168291_",
  "_168319_",
  "_168323_",
  "_168326_",
  "_168328_",
  "_168330_",
  "_168345_",
  "_168347_",
  "_168349_",
  "_168351_",
  "_168359_",
  "_168366_",
  "_168369_",
  "_168376_",
  "_168382_",
  "_168591_",
  "_168595_",
  "_168601_",
  "_168638_",
  "_168640_",
  "_168642_",
  "_168644_",
  "_168696_",
  "_168700_",
  "_168709_",
  "_168713_",
  "_168717_",
  "_168721_",
  "_168727_",
  "_168731_",
  "_168735_",
  "_168739_",
  "_168751_",
  "_168772_",
  "_168837_",
  "_168842_",
  "_168886_",
  "_169034_",
  "_169045_",
  "_169084_",
  "_169086_",
  "_169088_",
  "_169090_",
  "_169108_",
  "_169395_",
  "_169399_",
  "_169405_",
  "_169409_",
  "_169413_",
  "_169417_",
  "_169421_",
  "_169425_",
  "_169433_",
  "_169437_",
  "_169441_",
  "_169445_",
  "_169451_",
  "_169455_",
  "_169459_",
  "_169463_",
  "_169507_",
  "_169641_",
  "_169880_",
  "_169983_",
  "_170002_",
  "_170022_",
  "_170097_",
  "_170100_",
  "_170111_",
  "_170121_",
  "_170143_",
  "_170228_",
  "_170247_",
  "_170254_",
  "_170261_",
  "_170290_",
  "_170308_",
  "_170316_",
  "_170318_",
  "_170393_",
  "_170416_",
  "_170420_",
  "_170424_",
  "_170428_",
  "_170434_",
  "_170438_",
  "_170442_",
  "_170446_",
  "_170457_",
  "_170461_",
  "_170465_",
  "_170469_",
  "_170475_",
  "_170479_",
  "_170483_",
  "_170487_",
  "_170497_",
  "_170501_",
  "_170505_",
  "_170509_",
  "_170515_",
  "_170519_",
  "_170523_",
  "_170527_",
  "_170584_",
  "_170586_",
  "_170588_",
  "_170590_",
  "_170595_",
  "_170600_",
  "_170602_",
  "_170611_",
  "_170615_",
  "_170618_",
  "_170620_",
  "_170622_",
  "_170628_",
  "_170632_",
  "_171473_",
  "_171475_",
  "_171477_",
  "_171479_",
  "_171548_",
  "_171586_",
  "_171590_",
  "_171594_",
  "_171598_",
  "_171604_",
  "_171608_",
  "_171612_",
  "_171616_",
  "_171725_",
  "_171773_",
  "_171802_",
  "_171823_",
  "_171842_",
  "_172394_",
  "_172399_",
  "_172401_",
  "_172431_",
  "_172438_",
  "_172454_",
  "_172461_",
  "_172471_",
  "_172496_",
  "_172508_",
  "_172512_",
  "_172544_",
  "_172560_",
  "_172562_",
  "_172564_",
  "_172567_",
  "_172574_",
  "_172579_",
  "_172581_",
  "_172591_",
  "_172593_",
  "_172595_",
  "_172597_",
  "_172604_",
  "_172610_",
  "_172613_",
  "_174197_",
  "_174206_",
  "_174279_",
  "_174281_",
  "_174283_",
  "_174285_",
  "_174292_",
  "_174297_",
  "_174299_",
  "_174309_",
  "_174311_",
  "_174313_",
  "_174315_",
  "_174324_",
  "_174328_",
  "_174330_",
  "_174471_",
  "_174473_",
  "_174475_",
  "_174477_",
  "_174496_",
  "_174699_",
  "_174704_",
  "_174710_",
  "_174735_",
  "_174737_",
  "_174739_",
  "_174804_",
  "_174810_",
  "_174816_",
  "_174837_",
  "_174886_",
  "_174922_",
  "_174926_",
  "_174933_",
  "_174970_",
  "_174994_",
  "_174998_",
  "_175009_",
  "_175021_",
  "_175184_",
  "_175207_",
  "_175214_",
  "_175555_",
  "_175581_",
  "_175583_",
  "_175590_",
  "_175735_",
  "_175743_",
  "_175749_",
  "_177379_",
  "_177381_",
  "_177569_",
  "_178774_",
  "_179055_",
  "_179066_",
  "_179077_",
  "_179088_",
  "_179140_",
  "_179149_",
  "_179172_",
  "_179207_",
  "_179235_",
  "_179253_",
  "_179282_",
  "_179288_",
  "_179307_",
  "_179356_",
  "_179381_",
  "_179449_",
  "_179452_",
  "_179461_",
  "_179466_",
  "_179497_",
  "_179516_",
  "_179606_",
  "_179621_",
  "_179633_",
  "_179803_",
  "_179819_",
  "_179833_",
  "_179843_",
  "_179852_",
  "_179863_",
  "_179874_",
  "_179897_",
  "_179914_",
  "_179938_",
  "_180095_",
  "_180099_",
  "_180118_",
  "_180124_",
  "_180137_",
  "_180141_",
  "_180174_",
  "_180177_",
  "_180183_",
  "_180196_",
  "_180202_",
  "_180206_",
  "_180215_",
  "_180246_",
  "_180253_",
  "_180275_",
  "_180313_",
  "_180315_",
  "_180332_",
  "_180347_",
  "_180351_",
  "_180358_",
  "_182694_",
  "_182748_",
  "_182756_",
  "_182773_",
  "_182799_",
  "_182823_",
  "_182837_",
  "_182903_",
  "_182929_",
  "_182938_",
  "_182975_",
  "_183000_",
  "_183015_",
  "_183040_",
  "_183081_",
  "_183100_",
  "_183178_",
  "_183205_",
  "_183223_",
  "_183225_",
  "_183230_",
  "_183232_",
  "_183247_",
  "_183251_",
  "_183255_",
  "_183269_",
  "_183272_",
  "_183276_",
  "_185618_",
  "_185793_",
  "_185795_",
  "_185797_",
  "_185817_",
  "_185988_",
  "_185992_",
  "_187624_",
  "_187811_",
  "_189006_",
  "_189287_",
  "_189292_",
  "_189297_",
  "_189304_",
  "_189315_",
  "_189332_",
  "_189467_",
  "_189469_",
  "_189516_",
  "_189535_",
  "_189542_",
  "_189557_",
  "_189566_",
  "_189577_",
  "_189588_",
  "_189611_",
  "_189650_",
  "_189941_",
  "_189984_",
  "_189994_",
  "_190023_",
  "_190060_",
  "_190089_",
  "_190130_",
  "_190136_",
  "_190155_",
  "_190204_",
  "_190225_",
  "_190247_",
  "_190275_",
  "_190291_",
  "_190311_",
  "_190352_",
  "_190470_",
  "_190752_",
  "_190754_",
  "_190760_",
  "_190762_",
  "_190778_",
  "_190781_",
  "_190785_",
  "_190795_",
  "_190798_",
  "_190802_",
  "_192002_",
  "_194145_",
  "_194168_",
  "_194485_",
  "_194576_",
  "_194578_",
  "_194595_",
  "_194597_",
  "_194780_",
  "_194785_",
  "_196448_",
  "_196773_",
  "_198807_",
  "_199018_",
  "_199081_",
  "_199098_",
  "_199105_",
  "_199129_",
  "_199135_",
  "_199149_",
  "_199334_",
  "_199581_",
  "_199647_",
  "_199711_",
  "_199772_",
  "_199839_",
  "_199906_",
  "_199926_",
  "_199953_",
  "_199977_",
  "_199993_",
  "_200020_",
  "_200039_",
  "_200086_",
  "_200106_",
  "_200126_",
  "_200140_",
  "_200157_",
  "_200181_",
  "_200195_",
  "_200223_",
  "_200243_",
  "_200256_",
  "_200271_",
  "_200352_",
  "_200411_",
  "_200456_",
  "_200474_",
  "_200488_",
  "_200506_",
  "_200521_",
  "_201080_",
  "_201472_",
  "_201666_",
  "_201752_",
  "_201840_",
  "_201846_",
  "_201855_",
  "_202092_",
  "_202112_",
  "_202122_",
  "_202673_",
  "_203179_",
  "_203349_",
  "_203413_",
  "_203472_",
  "_203671_",
  "_203758_",
  "_203812_",
  "_203834_",
  "_203856_",
  "_203876_",
  "_203915_",
  "_203962_",
  "_203987_",
  "_204014_",
  "_204088_",
  "_204107_",
  "_204133_",
  "_204146_",
  "_204156_",
  "_204169_",
  "_204184_",
  "_204196_",
  "_204255_",
  "_204272_",
  "_204290_",
  "_204321_",
  "_204339_",
  "_204362_",
  "_204540_",
  "_204596_",
  "_204602_",
  "_204611_",
  "_204752_",
  "_205255_",
  "_205487_",
  "_205491_",
  "_205496_",
  "_205502_",
  "_205504_",
  "_205509_",
  "_205511_",
  "_205530_",
  "_205534_",
  "_205537_",
  "_205657_",
  "_205659_",
  "_205661_",
  "_205663_",
  "_205680_",
  "_205683_",
  "_205686_",
  "_205774_",
  "_205777_",
  "_205780_",
  "_206127_",
  "_206135_",
  "_206143_",
  "_206156_",
  "_206164_",
  "_206175_",
  "_206183_",
  "_206195_",
  "_206203_",
  "_206328_",
  "_206338_",
  "_206365_",
  "_206387_",
  "_206395_",
  "_206414_",
  "_206420_",
  "_206473_",
  "_206482_",
  "_206496_",
  "_206517_",
  "_206738_",
  "_206746_",
  "_206754_",
  "_206762_",
  "_206768_",
  "_206776_",
  "_206782_",
  "_206798_",
  "_206804_",
  "_206939_",
  "_206977_",
  "_206983_",
  "_206985_",
  "_206994_",
  "_206999_",
  "_207519_",
  "_207521_",
  "_207525_",
  "_207675_",
  "_207681_",
  "_207689_",
  "_209265_",
  "_209270_",
  "_209444_",
  "_210107_",
  "_211093_",
  "_211285_",
  "_211290_",
  "_211306_",
  "_211312_",
  "_211691_",
  "_211693_",
  "_211722_",
  "_211756_",
  "_212062_",
  "_212100_",
  "_212130_",
  "_212157_",
  "_212184_",
  "_212214_",
  "_212219_",
  "_212234_",
  "_212254_",
  "_212301_",
  "_212348_",
  "_212382_",
  "_212384_",
  "_212408_",
  "_212444_",
  "_212876_",
  "_214404_",
  "_215418_",
  "_215830_"
]
