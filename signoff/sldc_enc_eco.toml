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
  "_108142_",
  "_108144_",
  "_108157_",
  "_108182_",
  "_108195_",
  "_108211_",
  "_108235_",
  "_108257_",
  "_108337_",
  "_108396_",
  "_108406_",
  "_108425_",
  "_108427_",
  "_108453_",
  "_108483_",
  "_108491_",
  "_108505_",
  "_108529_",
  "_108537_",
  "_108633_",
  "_108641_",
  "_108653_",
  "_108660_",
  "_108680_",
  "_108686_",
  "_108694_",
  "_108703_",
  "_108711_",
  "_108732_",
  "_108738_",
  "_108743_",
  "_108748_",
  "_108767_",
  "_108776_",
  "_108782_",
  "_109946_",
  "_109951_",
  "_109959_",
  "_109969_",
  "_109974_",
  "_109981_",
  "_109986_",
  "_110050_",
  "_110063_",
  "_110069_",
  "_110088_",
  "_110094_",
  "_110164_",
  "_110209_",
  "_110259_",
  "_110301_",
  "_110334_",
  "_110361_",
  "_110447_",
  "_110467_",
  "_110471_",
  "_110497_",
  "_110756_",
  "_110758_",
  "_110760_",
  "_110762_",
  "_110800_",
  "_110955_",
  "_110974_",
  "_110982_",
  "_110993_",
  "_111036_",
  "_112071_",
  "_112076_",
  "_112087_",
  "_112158_",
  "_115335_",
  "_115360_",
  "_115378_",
  "_115401_",
  "_115414_",
  "_115423_",
  "_115431_",
  "_115444_",
  "_115464_",
  "_115472_",
  "_115484_",
  "_115515_",
  "_115523_",
  "_115529_",
  "_115537_",
  "_115550_",
  "_115557_",
  "_115563_",
  "_115571_",
  "_115584_",
  "_115589_",
  "_115598_",
  "_115605_",
  "_116031_",
  "_116033_",
  "_116038_",
  "_116042_",
  "_117889_",
  "_117891_",
  "_117917_",
  "_117925_",
  "_117945_",
  "_117953_",
  "_117970_",
  "_117979_",
  "_120150_",
  "_120158_",
  "_120164_",
  "_120174_",
  "_120235_",
  "_120458_",
  "_120462_",
  "_120470_",
  "_120842_",
  "_120844_",
  "_120851_",
  "_120853_",
  "_120855_",
  "_121563_",
  "_122405_",
  "_122413_",
  "_122419_",
  "_122590_",
  "_122592_",
  "_122594_",
  "_122596_",
  "_122748_",
  "_122774_",
  "_122859_",
  "_122870_",
  "_122920_",
  "_123303_",
  "_123306_",
  "_124869_",
  "_124886_",
  "_124916_",
  "_124929_",
  "_126382_",
  "_126455_",
  "_126707_",
  "_126866_",
  "_126905_",
  "_127086_",
  "_127090_",
  "_127197_",
  "_127256_",
  "_127464_",
  "_127468_",
  "_127489_",
  "_127499_",
  "_127509_",
  "_127518_",
  "_127524_",
  "_127530_",
  "_127590_",
  "_127596_",
  "_127613_",
  "_127617_",
  "_127695_",
  "_127701_",
  "_127703_",
  "_127709_",
  "_127967_",
  "_127969_",
  "_127976_",
  "_127978_",
  "_127980_",
  "_128008_",
  "_128022_",
  "_128048_",
  "_128050_",
  "_128052_",
  "_128054_",
  "_128056_",
  "_128060_",
  "_128330_",
  "_128388_",
  "_128394_",
  "_128526_",
  "_128538_",
  "_128571_",
  "_128573_",
  "_128575_",
  "_128577_",
  "_128579_",
  "_129647_",
  "_129659_",
  "_129683_",
  "_129685_",
  "_129695_",
  "_129705_",
  "_129739_",
  "_129773_",
  "_129852_",
  "_129880_",
  "_129904_",
  "_129927_",
  "_129957_",
  "_130271_",
  "_130273_",
  "_130280_",
  "_130288_",
  "_131272_",
  "_131649_",
  "_131661_",
  "_131694_",
  "_131696_",
  "_131698_",
  "_131700_",
  "_131702_",
  "_131763_",
  "_131765_",
  "_131772_",
  "_131774_",
  "_131776_",
  "_133671_",
  "_133676_",
  "_133684_",
  "_133694_",
  "_133699_",
  "_133707_",
  "_133712_",
  "_133717_",
  "_133719_",
  "_133724_",
  "_133726_",
  "_133731_",
  "_133733_",
  "_133738_",
  "_133740_",
  "_133745_",
  "_133747_",
  "_133752_",
  "_133754_",
  "_133759_",
  "_133761_",
  "_133766_",
  "_133768_",
  "_134032_",
  "_134036_",
  "_134039_",
  "_134043_",
  "_134074_",
  "_134080_",
  "_134536_",
  "_134665_",
  "_134800_",
  "_134820_",
  "_134826_",
  "_134831_",
  "_134836_",
  "_134858_",
  "_134871_",
  "_134881_",
  "_135863_",
  "_135969_",
  "_136015_",
  "_136018_",
  "_136944_",
  "_137244_",
  "_137815_",
  "_137833_",
  "_137954_",
  "_137968_",
  "_137980_",
  "_138290_",
  "_138318_",
  "_138346_",
  "_139046_",
  "_139286_",
  "_139300_",
  "_139361_",
  "_140852_",
  "_140911_",
  "_141403_",
  "_141445_",
  "_141649_",
  "_141767_",
  "_141973_",
  "_142003_",
  "_142017_",
  "_142028_",
  "_142036_",
  "_142100_",
  "_142102_",
  "_142107_",
  "_142121_",
  "_142126_",
  "_142134_",
  "_142138_",
  "_142160_",
  "_142981_",
  "_143162_",
  "_143177_",
  "_143501_",
  "_143507_",
  "_143512_",
  "_143519_",
  "_143565_",
  "_143589_",
  "_143605_",
  "_143619_",
  "_144348_",
  "_144353_",
  "_144361_",
  "_144371_",
  "_144376_",
  "_144384_",
  "_144389_",
  "_144394_",
  "_144396_",
  "_144401_",
  "_144403_",
  "_144408_",
  "_144410_",
  "_144415_",
  "_144417_",
  "_144422_",
  "_144424_",
  "_144429_",
  "_144431_",
  "_144436_",
  "_144438_",
  "_144443_",
  "_144445_",
  "_144794_",
  "_144796_",
  "_144798_",
  "_144829_",
  "_144895_",
  "_144927_",
  "_144929_",
  "_144931_",
  "_145355_",
  "_146231_",
  "_146249_",
  "_146257_",
  "_146263_",
  "_146312_",
  "_146430_",
  "_146438_",
  "_146444_",
  "_147348_",
  "_147356_",
  "_147362_",
  "_147372_",
  "_147437_",
  "_147657_",
  "_147661_",
  "_147669_",
  "_147736_",
  "_148242_",
  "_148246_",
  "_148262_",
  "_148332_",
  "_148336_",
  "_148343_",
  "_148370_",
  "_149208_",
  "_149237_",
  "_149355_",
  "_149956_",
  "_150787_",
  "_150807_",
  "_150854_",
  "_150872_",
  "_152386_",
  "_152482_",
  "_152756_",
  "_152951_",
  "_152971_",
  "_153313_",
  "_153426_",
  "_153438_",
  "_153517_",
  "_153572_",
  "_153578_",
  "_153617_",
  "_153742_",
  "_153798_",
  "_153886_",
  "_153922_",
  "_153930_",
  "_153949_",
  "_153998_",
  "_154041_",
  "_154043_",
  "_154050_",
  "_154052_",
  "_154054_",
  "_154223_",
  "_154228_",
  "_154234_",
  "_154244_",
  "_154254_",
  "_154261_",
  "_154263_",
  "_154265_",
  "_154267_",
  "_154588_",
  "_154712_",
  "_154904_",
  "_154906_",
  "_154911_",
  "_154913_",
  "_154918_",
  "_154920_",
  "_154925_",
  "_154927_",
  "_154932_",
  "_154934_",
  "_154939_",
  "_154941_",
  "_154946_",
  "_154948_",
  "_154953_",
  "_154955_",
  "_155052_",
  "_155059_",
  "_155077_",
  "_155084_",
  "_155243_",
  "_155245_",
  "_155247_",
  "_155330_",
  "_155332_",
  "_155591_",
  "_155607_",
  "_155617_",
  "_155652_",
  "_156125_",
  "_156625_",
  "_156635_",
  "_156641_",
  "_156649_",
  "_156676_",
  "_156711_",
  "_156717_",
  "_156725_",
  "_156755_",
  "_157252_",
  "_157268_",
  "_157286_",
  "_157293_",
  "_157323_",
  "_157359_",
  "_157400_",
  "_157433_",
  "_158155_",
  "_158544_",
  "_158553_",
  "_160083_",
  "_160188_",
  "_160667_",
  "_160701_",
  "_160964_",
  "_161028_",
  "_161703_",
  "_161711_",
  "_161725_",
  "_161735_",
  "_161847_",
  "_161862_",
  "_161879_",
  "_161887_",
  "_161916_",
  "_161925_",
  "_162015_",
  "_162160_",
  "_162167_",
  "_162176_",
  "_162187_",
  "_162199_",
  "_162277_",
  "_162283_",
  "_162288_",
  "_162290_",
  "_162295_",
  "_162297_",
  "_162302_",
  "_162304_",
  "_162309_",
  "_162311_",
  "_162316_",
  "_162318_",
  "_162323_",
  "_162325_",
  "_162330_",
  "_162332_",
  "_162337_",
  "_162339_",
  "_162372_",
  "_162411_",
  "_162415_",
  "_162455_",
  "_162463_",
  "_162479_",
  "_162481_",
  "_162544_",
  "_162579_",
  "_162614_",
  "_162670_",
  "_162742_",
  "_162804_",
  "_162827_",
  "_162855_",
  "_162859_",
  "_162865_",
  "_162875_",
  "_162878_",
  "_162900_",
  "_162918_",
  "_162952_",
  "_162955_",
  "_163023_",
  "_163036_",
  "_163052_",
  "_163156_",
  "_163164_",
  "_163169_",
  "_163175_",
  "_163185_",
  "_163195_",
  "_163197_",
  "_163199_",
  "_163201_",
  "_163205_",
  "_163217_",
  "_163667_",
  "_163730_",
  "_163770_",
  "_163841_",
  "_163871_",
  "_163873_",
  "_163896_",
  "_163898_",
  "_164289_",
  "_164342_",
  "_164869_",
  "_164875_",
  "_164955_",
  "_164968_",
  "_165156_",
  "_165187_",
  "_165229_",
  "_165246_",
  "_165253_",
  "_165260_",
  "_165611_",
  "_165626_",
  "_165703_",
  "_165834_",
  "_166134_",
  "_166174_",
  "_166209_",
  "_166215_",
  "_166261_",
  "_166274_",
  "_166354_",
  "_166367_",
  "_166380_",
  "_166382_",
  "_166566_",
  "_166612_",
  "_166622_",
  "_166624_",
  "_166629_",
  "_166635_",
  "_166645_",
  "_166647_",
  "_166657_",
  "_166665_",
  "_166669_",
  "_166673_",
  "_166732_",
  "_166745_",
  "_166840_",
  "_166846_",
  "_166857_",
  "_166859_",
  "_166867_",
  "_166869_",
  "_166894_",
  "_166900_",
  "_167084_",
  "_167104_",
  "_167220_",
  "_167243_",
  "_167268_",
  "_167764_",
  "_167766_",
  "_167771_",
  "_167773_",
  "_167846_",
  "_167848_",
  "_167851_",
  "_167855_",
  "_167880_",
  "_167882_",
  "_167884_",
  "_167886_",
  "_167913_",
  "_167916_",
  "_167919_",
  "_167925_",
  "_167974_",
  "_168601_",
  "_168620_",
  "_168640_",
  "_168712_",
  "_168714_",
  "_168730_",
  "_168754_",
  "_169055_",
  "_169067_",
  "_169097_",
  "_169118_",
  "_169269_",
  "_169273_",
  "_169276_",
  "_169278_",
  "_169280_",
  "_169287_",
  "_169295_",
  "_169313_",
  "_169315_",
  "_169317_",
  "_169320_",
  "_169330_",
  "_169336_",
  "_169338_",
  "_169373_",
  "_169501_",
  "_169774_",
  "_169798_",
  "_169817_",
  "_169905_",
  "_169924_",
  "_169951_",
  "_170055_",
  "_170081_",
  "_170085_",
  "_170089_",
  "_170093_",
  "_170099_",
  "_170103_",
  "_170107_",
  "_170111_",
  "_170133_",
  "_170145_",
  "_170203_",
  "_170207_",
  "_170233_",
  "_170241_",
  "_170288_",
  "_170490_",
  "_170529_",
  "_170531_",
  "_170533_",
  "_170535_",
  "_170975_",
  "_171037_",
  "_171056_",
  "_171075_",
  "_171527_",
  "_171578_",
  "_171580_",
  "_171591_",
  "_171595_",
  "_171597_",
  "_171599_",
  "_171616_",
  "_171650_",
  "_172022_",
  "_172026_",
  "_172032_",
  "_172036_",
  "_172040_",
  "_172044_",
  "_172048_",
  "_172052_",
  "_172095_",
  "_172097_",
  "_172099_",
  "_172101_",
  "_172108_",
  "_172113_",
  "_172115_",
  "_172126_",
  "_172128_",
  "_172130_",
  "_172132_",
  "_172139_",
  "_172144_",
  "_172146_",
  "_172236_",
  "_172240_",
  "_172244_",
  "_172248_",
  "_172254_",
  "_172258_",
  "_172262_",
  "_172266_",
  "_172828_",
  "_172832_",
  "_172838_",
  "_172842_",
  "_172846_",
  "_172850_",
  "_172854_",
  "_172858_",
  "_172896_",
  "_172898_",
  "_172900_",
  "_172902_",
  "_172933_",
  "_172937_",
  "_172941_",
  "_172945_",
  "_172951_",
  "_172955_",
  "_172959_",
  "_172963_",
  "_172997_",
  "_173001_",
  "_173005_",
  "_173009_",
  "_173015_",
  "_173019_",
  "_173023_",
  "_173027_",
  "_173045_",
  "_173049_",
  "_173053_",
  "_173057_",
  "_173063_",
  "_173067_",
  "_173071_",
  "_173075_",
  "_173118_",
  "_173168_",
  "_173170_",
  "_173172_",
  "_173174_",
  "_173192_",
  "_173265_",
  "_173319_",
  "_173323_",
  "_173329_",
  "_173333_",
  "_173337_",
  "_173341_",
  "_173345_",
  "_173349_",
  "_173420_",
  "_173424_",
  "_173428_",
  "_173432_",
  "_173438_",
  "_173442_",
  "_173446_",
  "_173450_",
  "_173588_",
  "_173995_",
  "_174103_",
  "_174123_",
  "_174143_",
  "_174227_",
  "_174229_",
  "_174239_",
  "_174243_",
  "_174245_",
  "_174247_",
  "_174265_",
  "_174288_",
  "_174290_",
  "_174292_",
  "_174294_",
  "_174301_",
  "_174306_",
  "_174309_",
  "_174317_",
  "_174319_",
  "_174321_",
  "_174323_",
  "_174330_",
  "_174334_",
  "_174337_",
  "_174360_",
  "_174367_",
  "_174369_",
  "_174373_",
  "_174381_",
  "_174483_",
  "_174500_",
  "_174507_",
  "_176271_",
  "_176275_",
  "_176279_",
  "_176283_",
  "_176289_",
  "_176293_",
  "_176297_",
  "_176301_",
  "_176415_",
  "_176448_",
  "_176450_",
  "_176452_",
  "_176454_",
  "_176461_",
  "_176468_",
  "_176470_",
  "_176478_",
  "_176482_",
  "_176485_",
  "_176487_",
  "_176489_",
  "_176496_",
  "_176502_",
  "_176525_",
  "_176669_",
  "_176671_",
  "_176673_",
  "_176675_",
  "_176704_",
  "_176718_",
  "_176733_",
  "_176892_",
  "_176898_",
  "_176902_",
  "_176931_",
  "_176933_",
  "_176942_",
  "_176949_",
  "_176953_",
  "_177009_",
  "_177017_",
  "_177022_",
  "_177032_",
  "_177125_",
  "_177165_",
  "_177181_",
  "_177203_",
  "_177207_",
  "_177225_",
  "_177249_",
  "_177274_",
  "_177432_",
  "_177454_",
  "_178037_",
  "_178048_",
  "_178070_",
  "_178103_",
  "_178125_",
  "_178139_",
  "_178151_",
  "_178155_",
  "_178176_",
  "_178182_",
  "_178201_",
  "_178248_",
  "_178267_",
  "_178293_",
  "_178302_",
  "_178341_",
  "_178345_",
  "_178356_",
  "_178371_",
  "_178384_",
  "_178391_",
  "_178425_",
  "_178477_",
  "_178491_",
  "_178545_",
  "_178852_",
  "_178863_",
  "_178870_",
  "_178875_",
  "_178880_",
  "_178887_",
  "_178923_",
  "_178925_",
  "_178931_",
  "_178933_",
  "_178957_",
  "_178960_",
  "_178963_",
  "_179083_",
  "_179085_",
  "_179135_",
  "_179145_",
  "_179159_",
  "_179171_",
  "_179183_",
  "_179195_",
  "_179216_",
  "_179229_",
  "_179565_",
  "_179639_",
  "_179656_",
  "_179671_",
  "_179675_",
  "_179695_",
  "_179726_",
  "_179751_",
  "_179756_",
  "_179764_",
  "_179791_",
  "_179812_",
  "_179818_",
  "_179862_",
  "_179891_",
  "_179907_",
  "_179952_",
  "_179995_",
  "_180027_",
  "_180036_",
  "_180049_",
  "_180065_",
  "_180075_",
  "_180104_",
  "_180110_",
  "_180123_",
  "_180134_",
  "_180138_",
  "_180147_",
  "_180171_",
  "_180185_",
  "_180196_",
  "_180208_",
  "_180220_",
  "_182295_",
  "_182314_",
  "_182348_",
  "_182363_",
  "_182369_",
  "_182406_",
  "_182730_",
  "_182732_",
  "_182737_",
  "_182739_",
  "_182755_",
  "_182759_",
  "_182762_",
  "_182782_",
  "_182786_",
  "_182789_",
  "_185204_",
  "_185206_",
  "_185224_",
  "_185581_",
  "_185588_",
  "_185607_",
  "_187192_",
  "_187197_",
  "_187401_",
  "_188664_",
  "_188937_",
  "_188949_",
  "_188956_",
  "_188968_",
  "_188979_",
  "_189300_",
  "_189381_",
  "_189576_",
  "_189721_",
  "_189792_",
  "_189890_",
  "_189911_",
  "_189930_",
  "_190057_",
  "_190079_",
  "_190100_",
  "_190124_",
  "_190147_",
  "_190166_",
  "_190187_",
  "_190195_",
  "_190206_",
  "_190222_",
  "_190234_",
  "_190246_",
  "_190330_",
  "_190352_",
  "_190368_",
  "_190382_",
  "_190396_",
  "_190410_",
  "_190436_",
  "_190438_",
  "_190481_",
  "_190492_",
  "_190502_",
  "_190515_",
  "_190526_",
  "_190534_",
  "_190543_",
  "_190564_",
  "_190580_",
  "_190615_",
  "_190905_",
  "_190955_",
  "_190965_",
  "_190982_",
  "_191013_",
  "_191035_",
  "_191058_",
  "_191081_",
  "_191095_",
  "_191108_",
  "_191157_",
  "_191184_",
  "_191203_",
  "_191229_",
  "_191254_",
  "_191258_",
  "_191274_",
  "_191308_",
  "_191386_",
  "_191692_",
  "_191694_",
  "_191701_",
  "_191703_",
  "_191718_",
  "_191722_",
  "_191726_",
  "_191740_",
  "_191743_",
  "_191747_",
  "_194841_",
  "_194845_",
  "_194848_",
  "_194915_",
  "_194946_",
  "_195176_",
  "_195178_",
  "_195192_",
  "_195200_",
  "_195202_",
  "_195562_",
  "_195568_",
  "_197146_",
  "_197328_",
  "_199664_",
  "_199949_",
  "_199954_",
  "_199967_",
  "_199972_",
  "_199977_",
  "_199984_",
  "_201155_",
  "_201718_",
  "_202174_",
  "_202176_",
  "_202404_",
  "_202419_",
  "_203064_",
  "_203146_",
  "_203208_",
  "_203268_",
  "_203330_",
  "_203375_",
  "_203445_",
  "_203466_",
  "_203485_",
  "_203502_",
  "_203524_",
  "_203590_",
  "_203643_",
  "_203668_",
  "_203690_",
  "_203709_",
  "_203728_",
  "_203751_",
  "_203762_",
  "_203785_",
  "_203797_",
  "_203821_",
  "_203839_",
  "_203883_",
  "_203919_",
  "_203933_",
  "_203948_",
  "_204010_",
  "_204596_",
  "_205222_",
  "_205239_",
  "_205327_",
  "_205337_",
  "_205347_",
  "_205400_",
  "_205646_",
  "_205648_",
  "_205650_",
  "_205652_",
  "_205662_",
  "_205989_",
  "_206048_",
  "_206093_",
  "_206097_",
  "_206285_",
  "_206509_",
  "_206511_",
  "_206517_",
  "_206519_",
  "_206536_",
  "_206539_",
  "_206542_",
  "_206592_",
  "_206595_",
  "_206598_",
  "_206846_",
  "_206884_",
  "_206898_",
  "_206943_",
  "_206949_",
  "_207000_",
  "_207008_",
  "_207029_",
  "_207053_",
  "_207166_",
  "_207174_",
  "_207184_",
  "_207192_",
  "_207202_",
  "_207210_",
  "_207222_",
  "_207230_",
  "_207468_",
  "_207476_",
  "_207486_",
  "_207496_",
  "_207505_",
  "_207515_",
  "_207533_",
  "_207541_",
  "_207576_",
  "_207679_",
  "_207683_",
  "_207743_",
  "_207745_",
  "_207753_",
  "_207758_",
  "_208059_",
  "_208061_",
  "_208260_",
  "_208262_",
  "_208264_",
  "_208266_",
  "_208438_",
  "_208444_",
  "_210036_",
  "_210038_",
  "_210215_",
  "_212080_",
  "_212307_",
  "_212326_",
  "_212331_",
  "_212757_",
  "_212791_",
  "_213043_",
  "_213045_",
  "_213070_",
  "_213215_",
  "_213241_",
  "_213272_",
  "_213282_",
  "_213296_",
  "_213299_",
  "_213308_",
  "_213312_",
  "_213339_",
  "_213357_",
  "_213367_",
  "_213388_",
  "_213414_",
  "_215117_",
  "_215372_",
  "_215783_",
  "_217571_",
  "_139110_",
  "_163556_",
  "fanout40610",
  "g_channel[2].u_bucket_manager.req_operand[23]$_DFF_P_",
  "hold40622",
  "hold40623",
  "hold40625",
  "hold40626",
  "hold40628",
  "hold40629",
  "hold40630",
  "hold40632",
  "hold40636",
  "hold40640",
  "hold40642",
  "hold40645",
  "hold40646",
  "hold40648",
  "hold40649",
  "hold40655",
  "hold40657",
  "hold40658",
  "hold40674",
  "hold40675",
  "hold40682",
  "hold40683",
  "hold40686",
  "hold40697",
  "hold40716",
  "hold40718",
  "hold40724",
  "hold40725",
  "hold40732",
  "hold40740",
  "hold40742",
  "hold40744",
  "hold40749",
  "hold40757",
  "hold40760",
  "hold40769",
  "hold40774",
  "hold40787",
  "hold40792",
  "hold40796",
  "hold40804",
  "place29420",
  "place29747",
  "place30026",
  "place32546",
  "place34218",
  "place34222",
  "place34373",
  "rebuffer40597"
]
