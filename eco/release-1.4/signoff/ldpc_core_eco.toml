include = "signoff/ldpc_core.limits.toml"
design = "designs/ldpc_core_eco.json"
patience = 2

# Release 1.4: the min-sum offset as a functional ECO on the routed 1.3
# layout, signed off on the kit's standard-cell Liberty and LEF, revision
# 0.1.4 (doc/plan.rst, section Release 1.4).
[vars]
eco = "build/ldpc_core_eco"
cell_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
cell_lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"

[files]
synth = "$eco/synth/ldpc_core.v"
def = "$eco/ldpc_core_final.def"
gds = "$eco/ldpc_core_final.gds"

[platform]
lef = ["$cell_lef/sg13g2_tech.lef", "$cell_lef/sg13g2_stdcell.lef"]

# The ECO keeps every start cell in place and adds cells only in sites that
# fill held; logic is the ECO's to change. Fill is left out of placement.
[frozen]
start = "build/ldpc_core/ldpc_core_final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds the offset flops and leaf buffers to the clock tree and removes the gates of the replaced cones"
# except: written by scripts/eco_except.py from the ECO's cell lists
except = [
  "clkbuf_eco_1",
  "clkbuf_eco_2",
  "clkbuf_eco_3",
  "clkbuf_eco_4",
  "clkbuf_eco_5",
  "clkbuf_eco_6",
  "clkbuf_eco_7",
  "u_control.offset_code\\[0\\]$_DFFE_PN0P_",
  "u_control.offset_code\\[1\\]$_DFFE_PN0P_",
  "u_decoder.g_lane\\[0\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[0\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[10\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[10\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[11\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[11\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[12\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[12\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[13\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[13\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[14\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[14\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[15\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[15\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[1\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[1\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[2\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[2\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[3\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[3\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[4\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[4\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[5\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[5\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[6\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[6\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[7\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[7\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[8\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[8\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "u_decoder.g_lane\\[9\\].u_lane.offset_copy\\[0\\]$_DFF_P_",
  "u_decoder.g_lane\\[9\\].u_lane.offset_copy\\[1\\]$_DFF_P_",
  "_21175_",
  "_23277_",
  "_23279_",
  "_23280_",
  "_23281_",
  "_23282_",
  "_23283_",
  "_23284_",
  "_23285_",
  "_23286_",
  "_23287_",
  "_24695_",
  "_24696_",
  "_24697_",
  "_24698_",
  "_24699_",
  "_24700_",
  "_24701_",
  "_24702_",
  "_24703_",
  "_24704_",
  "_24705_",
  "_24706_",
  "_24707_",
  "_24708_",
  "_24709_",
  "_24710_",
  "_24711_",
  "_24712_",
  "_24713_",
  "_24714_",
  "_24715_",
  "_24716_",
  "_26190_",
  "_26191_",
  "_26192_",
  "_26193_",
  "_26194_",
  "_26195_",
  "_26198_",
  "_26199_",
  "_26200_",
  "_26201_",
  "_26202_",
  "_26203_",
  "_26204_",
  "_26205_",
  "_26206_",
  "_26207_",
  "_26208_",
  "_26209_",
  "_26210_",
  "_26211_",
  "_26212_",
  "_26213_",
  "_26237_",
  "_26238_",
  "_26239_",
  "_26240_",
  "_26241_",
  "_26243_",
  "_26244_",
  "_26245_",
  "_26246_",
  "_26247_",
  "_26248_",
  "_26249_",
  "_26251_",
  "_26252_",
  "_26253_",
  "_26254_",
  "_26255_",
  "_26256_",
  "_26257_",
  "_26258_",
  "_26259_",
  "_26260_",
  "_26261_",
  "_26262_",
  "_32132_",
  "_32133_",
  "_32134_",
  "_32135_",
  "_32136_",
  "_32137_",
  "_32138_",
  "_32139_",
  "_32140_",
  "_32141_",
  "_32142_",
  "_32146_",
  "_32147_",
  "_32148_",
  "_32149_",
  "_32150_",
  "_32151_",
  "_32152_",
  "_32153_",
  "_32154_",
  "_32155_",
  "_32156_",
  "_32157_",
  "_32158_",
  "_32160_",
  "_33112_",
  "_33216_",
  "_33217_",
  "_33218_",
  "_33219_",
  "_33220_",
  "_33221_",
  "_33222_",
  "_33223_",
  "_33651_",
  "_33652_",
  "_33653_",
  "_33654_",
  "_33655_",
  "_33656_",
  "_33657_",
  "_33658_",
  "_33659_",
  "_33660_",
  "_33661_",
  "_33662_",
  "_33663_",
  "_33664_",
  "_33665_",
  "_33666_",
  "_33667_",
  "_33668_",
  "_33669_",
  "_33670_",
  "_33671_",
  "_33674_",
  "_34516_",
  "_34517_",
  "_34518_",
  "_34519_",
  "_34520_",
  "_34522_",
  "_34523_",
  "_34524_",
  "_34525_",
  "_34526_",
  "_34527_",
  "_34528_",
  "_34529_",
  "_34530_",
  "_34531_",
  "_34532_",
  "_34533_",
  "_34534_",
  "_34535_",
  "_34536_",
  "_34537_",
  "_34538_",
  "_34543_",
  "_34544_",
  "_34545_",
  "_34546_",
  "_34547_",
  "_34548_",
  "_34549_",
  "_34550_",
  "_34552_",
  "_34553_",
  "_34557_",
  "_34558_",
  "_34559_",
  "_34560_",
  "_34561_",
  "_34563_",
  "_34564_",
  "_34565_",
  "_34566_",
  "_34567_",
  "_34568_",
  "_34570_",
  "_34573_",
  "_34574_",
  "_34575_",
  "_34576_",
  "_34578_",
  "_34580_",
  "_34581_",
  "_34582_",
  "_34583_",
  "_34584_",
  "_34585_",
  "_34587_",
  "_34588_",
  "_34589_",
  "_34590_",
  "_34591_",
  "_34592_",
  "_34596_",
  "_34597_",
  "_34598_",
  "_34599_",
  "_34608_",
  "_34609_",
  "_34610_",
  "_34611_",
  "_34612_",
  "_34613_",
  "_34614_",
  "_34615_",
  "_34616_",
  "_34617_",
  "_34618_",
  "_34619_",
  "_34620_",
  "_34622_",
  "_34623_",
  "_34624_",
  "_34625_",
  "_34627_",
  "_34628_",
  "_34629_",
  "_34630_",
  "_34631_",
  "_34632_",
  "_34633_",
  "_34634_",
  "_34635_",
  "_34636_",
  "_34637_",
  "_34639_",
  "_34641_",
  "_34644_",
  "_34645_",
  "_34646_",
  "_34647_",
  "_34648_",
  "_34649_",
  "_34650_",
  "_34651_",
  "_34653_",
  "_34654_",
  "_34655_",
  "_34656_",
  "_34657_",
  "_34658_",
  "_34659_",
  "_34660_",
  "_34661_",
  "_34662_",
  "_34665_",
  "_34666_",
  "_34667_",
  "_34668_",
  "_34669_",
  "_34670_",
  "_34671_",
  "_34672_",
  "_34673_",
  "_34674_",
  "_34675_",
  "_34676_",
  "_34677_",
  "_34678_",
  "_34679_",
  "_34680_",
  "_34681_",
  "_34682_",
  "_34683_",
  "_34684_",
  "_34687_",
  "_34688_",
  "_34690_",
  "_34691_",
  "_34693_",
  "_34694_",
  "_34695_",
  "_34696_",
  "_34698_",
  "_34699_",
  "_34700_",
  "_34701_",
  "_34702_",
  "_34703_",
  "_34704_",
  "_34707_",
  "_34708_",
  "_34709_",
  "_34710_",
  "_34711_",
  "_34712_",
  "_34713_",
  "_34715_",
  "_34716_",
  "_34717_",
  "_34718_",
  "_34719_",
  "_34720_",
  "_34722_",
  "_34723_",
  "_34724_",
  "_34725_",
  "_34726_",
  "_34727_",
  "_34728_",
  "_34729_",
  "_34730_",
  "_34731_",
  "_34732_",
  "_34733_",
  "_34734_",
  "_34735_",
  "_34736_",
  "_34737_",
  "_34738_",
  "_34739_",
  "_34740_",
  "_34741_",
  "_34742_",
  "_34743_",
  "_34744_",
  "_34745_",
  "_34746_",
  "_34747_",
  "_34749_",
  "_34751_",
  "_34752_",
  "_34753_",
  "_34754_",
  "_34755_",
  "_34756_",
  "_34757_",
  "_34758_",
  "_34759_",
  "_34761_",
  "_34762_",
  "_34763_",
  "_34764_",
  "_34765_",
  "_34766_",
  "_34767_",
  "_34768_",
  "_34769_",
  "_34770_",
  "_34771_",
  "_34772_",
  "_34773_",
  "_34774_",
  "_34775_",
  "_34776_",
  "_34779_",
  "_34780_",
  "_34781_",
  "_34782_",
  "_34789_",
  "_34790_",
  "_34791_",
  "_34792_",
  "_34794_",
  "_34796_",
  "_34797_",
  "_34798_",
  "_34799_",
  "_34800_",
  "_34801_",
  "_34802_",
  "_34803_",
  "_34804_",
  "_34805_",
  "_34806_",
  "_34807_",
  "_34808_",
  "_34809_",
  "_34810_",
  "_34811_",
  "_34812_",
  "_34813_",
  "_34814_",
  "_34815_",
  "_34816_",
  "_34817_",
  "_34818_",
  "_34819_",
  "_34820_",
  "_34821_",
  "_34823_",
  "_34824_",
  "_34825_",
  "_34826_",
  "_34827_",
  "_34828_",
  "_34829_",
  "_34830_",
  "_34831_",
  "_34834_",
  "_34835_",
  "_34836_",
  "_34838_",
  "_34839_",
  "_34840_",
  "_34841_",
  "_34842_",
  "_34843_",
  "_34845_",
  "_34846_",
  "_34847_",
  "_34848_",
  "_34849_",
  "_34850_",
  "_34851_",
  "_34852_",
  "_34853_",
  "_34854_",
  "_34855_",
  "_34856_",
  "_34857_",
  "_34858_",
  "_34859_",
  "_34860_",
  "_34861_",
  "_34862_",
  "_34863_",
  "_34864_",
  "_34865_",
  "_34866_",
  "_34867_",
  "_34868_",
  "_34869_",
  "_34871_",
  "_34872_",
  "_34873_",
  "_34876_",
  "_34877_",
  "_34878_",
  "_34879_",
  "_34880_",
  "_34881_",
  "_34882_",
  "_34883_",
  "_34884_",
  "_34885_",
  "_34886_",
  "_34887_",
  "_34888_",
  "_34890_",
  "_34892_",
  "_34893_",
  "_34894_",
  "_34895_",
  "_34896_",
  "_34897_",
  "_34898_",
  "_34899_",
  "_34900_",
  "_34901_",
  "_34905_",
  "_34906_",
  "_34907_",
  "_34908_",
  "_34909_",
  "_34910_",
  "_34911_",
  "_34912_",
  "_34913_",
  "_34914_",
  "_34915_",
  "_34916_",
  "_34920_",
  "_34921_",
  "_34922_",
  "_34923_",
  "_34924_",
  "_34925_",
  "_34926_",
  "_34927_",
  "_34928_",
  "_34929_",
  "_34930_",
  "_34931_",
  "_34932_",
  "_34933_",
  "_34934_",
  "_34935_",
  "_34936_",
  "_34939_",
  "_34940_",
  "_34941_",
  "_34942_",
  "_34943_",
  "_34944_",
  "_34945_",
  "_34946_",
  "_34947_",
  "_34948_",
  "_34949_",
  "_34950_",
  "_34951_",
  "_34952_",
  "_34954_",
  "_34958_",
  "_34961_",
  "_34962_",
  "_34964_",
  "_34965_",
  "_34966_",
  "_34967_",
  "_34968_",
  "_34969_",
  "_34970_",
  "_34972_",
  "_34973_",
  "_34974_",
  "_34975_",
  "_34983_",
  "_34984_",
  "_34985_",
  "_34986_",
  "_34987_",
  "_34988_",
  "_34989_",
  "_34990_",
  "_34991_",
  "_34992_",
  "_34993_",
  "_34994_",
  "_34995_",
  "_34996_",
  "_34997_",
  "_34998_",
  "_34999_",
  "_35000_",
  "_35001_",
  "_35002_",
  "_35003_",
  "_35004_",
  "_35037_",
  "_35038_",
  "_35039_",
  "_35040_",
  "_35041_",
  "_35042_",
  "_35046_",
  "_35047_",
  "_35048_",
  "_35049_",
  "_35050_",
  "_35052_",
  "_35053_",
  "_35054_",
  "_35055_",
  "_35056_",
  "_35057_",
  "_35059_",
  "_35060_",
  "_35061_",
  "_35062_",
  "_35063_",
  "_35064_",
  "_35065_",
  "_35066_",
  "_35067_",
  "_35069_",
  "_35112_",
  "_35113_",
  "_35114_",
  "_35115_",
  "_35116_",
  "_35117_",
  "_35118_",
  "_35119_",
  "_35120_",
  "_35121_",
  "_35122_",
  "_35123_",
  "_35124_",
  "_35125_",
  "_35126_",
  "_35127_",
  "_35128_",
  "_35129_",
  "_35130_",
  "_35132_",
  "_35133_",
  "_35134_",
  "_35136_",
  "_35137_",
  "_35138_",
  "_35139_",
  "_35140_",
  "_35141_",
  "_35142_",
  "_35143_",
  "_35144_",
  "_35145_",
  "_35146_",
  "_35147_",
  "_35150_",
  "_35151_",
  "_35152_",
  "_35153_",
  "_35154_",
  "_35155_",
  "_35156_",
  "_35157_",
  "_35158_",
  "_35159_",
  "_35160_",
  "_35161_",
  "_35163_",
  "_35164_",
  "_35165_",
  "_35166_",
  "_35167_",
  "_35168_",
  "_35169_",
  "_35170_",
  "_35171_",
  "_35173_",
  "_35176_",
  "_35177_",
  "_35178_",
  "_35179_",
  "_35180_",
  "_35181_",
  "_35183_",
  "_35184_",
  "_35186_",
  "_35187_",
  "_35188_",
  "_35189_",
  "_35190_",
  "_35191_",
  "_35192_",
  "_35193_",
  "_35194_",
  "_35195_",
  "_35197_",
  "_35198_",
  "_35199_",
  "_35200_",
  "_35201_",
  "_35202_",
  "_35203_",
  "_35204_",
  "_35205_",
  "_35206_",
  "_35207_",
  "_35209_",
  "_35210_",
  "_35211_",
  "_35213_",
  "_35214_",
  "_35215_",
  "_35216_",
  "_35217_",
  "_35250_",
  "_35251_",
  "_35252_",
  "_35253_",
  "_35254_",
  "_35255_",
  "_35256_",
  "_35257_",
  "_35258_",
  "_35259_",
  "_35260_",
  "_35261_",
  "_35262_",
  "_35264_",
  "_35265_",
  "_35266_",
  "_35267_",
  "_35268_",
  "_35270_",
  "_35271_",
  "_35272_",
  "_35273_",
  "_35274_",
  "_35276_",
  "_35277_",
  "_35278_",
  "_35281_",
  "_35282_",
  "_35283_",
  "_35284_",
  "_35285_",
  "_35286_",
  "_35287_",
  "_35288_",
  "_35289_",
  "_35294_",
  "_35295_",
  "_35296_",
  "_35297_",
  "_35298_",
  "_35299_",
  "_35300_",
  "_35301_",
  "_35302_",
  "_35303_",
  "_35305_",
  "_35306_",
  "_35307_",
  "_35308_",
  "_35309_",
  "_35312_",
  "_35313_",
  "_35314_",
  "_35315_",
  "_35316_",
  "_35317_",
  "_35319_",
  "_35320_",
  "_35321_",
  "_35367_",
  "_35368_",
  "_35369_",
  "_35370_",
  "_35371_",
  "_35372_",
  "_35373_",
  "_35375_",
  "_35376_",
  "_35377_",
  "_35378_",
  "_35379_",
  "_35380_",
  "_35382_",
  "_35383_",
  "_35384_",
  "_35385_",
  "_35386_",
  "_35387_",
  "_35388_",
  "_35389_",
  "_35390_",
  "_35391_",
  "_35392_",
  "_35393_",
  "_35394_",
  "_35395_",
  "_35396_",
  "_35397_",
  "_35398_",
  "_35399_",
  "_35400_",
  "_35401_",
  "_35402_",
  "_35404_",
  "_35406_",
  "_35407_",
  "_35408_",
  "_35409_",
  "_35410_",
  "_35411_",
  "_35412_",
  "_35413_",
  "_35414_",
  "_35415_",
  "_35417_",
  "_35419_",
  "_35420_",
  "_35421_",
  "_35425_",
  "_35426_",
  "_35427_",
  "_35428_",
  "_35429_",
  "_35430_",
  "_35431_",
  "_35432_",
  "_35433_",
  "_35434_",
  "_35435_",
  "_35436_",
  "_35438_",
  "_35439_",
  "_35440_",
  "_35442_",
  "_35443_",
  "_35444_",
  "_35446_",
  "_35447_",
  "_35448_",
  "_35449_",
  "_35450_",
  "_35451_",
  "_35452_",
  "_35453_",
  "_35454_",
  "_35455_",
  "_35456_",
  "_35457_",
  "_35458_",
  "_35459_",
  "_35460_",
  "_35461_",
  "_35462_",
  "_35463_",
  "_35465_",
  "_35466_",
  "_35467_",
  "_35468_",
  "_35469_",
  "_35470_",
  "_35471_",
  "_35472_",
  "_35473_",
  "_35474_",
  "_35475_",
  "_35476_",
  "_35477_",
  "_35478_",
  "_35479_",
  "_35480_",
  "_35481_",
  "_35482_",
  "_35483_",
  "_35484_",
  "_35485_",
  "_35486_",
  "_35487_",
  "_35488_",
  "_35489_",
  "_35490_",
  "_35491_",
  "_35492_",
  "_35493_",
  "_35494_",
  "_35495_",
  "_35496_",
  "_35497_",
  "_35498_",
  "_35500_",
  "_35501_",
  "_35502_",
  "_35503_",
  "_35504_",
  "_35505_",
  "_35506_",
  "_35507_",
  "_35508_",
  "_35509_",
  "_35510_",
  "_35511_",
  "_35512_",
  "_35513_",
  "_35514_",
  "_35516_",
  "_35517_",
  "_35518_",
  "_35519_",
  "_35522_",
  "_35523_",
  "_35524_",
  "_35526_",
  "_35765_",
  "_36050_",
  "_36067_",
  "_36581_",
  "_36582_",
  "_36894_",
  "_36895_",
  "_36896_",
  "_36897_",
  "_36898_",
  "_36900_",
  "_36901_",
  "_36902_",
  "_36903_",
  "_36904_",
  "_36905_",
  "_36906_",
  "_36907_",
  "_36908_",
  "_36909_",
  "_36910_",
  "_36911_",
  "_36912_",
  "_36913_",
  "_36914_",
  "_36915_",
  "_36916_",
  "_36917_",
  "_36918_",
  "_36919_",
  "_36920_",
  "_36921_",
  "_36922_",
  "_36923_",
  "_36924_",
  "_36925_",
  "_36928_",
  "_36929_",
  "_36930_",
  "_36931_",
  "_36932_",
  "_36933_",
  "_36934_",
  "_36935_",
  "_36936_",
  "_36937_",
  "_36938_",
  "_36939_",
  "_36940_",
  "_36941_",
  "_36942_",
  "_36943_",
  "_36944_",
  "_36945_",
  "_36946_",
  "_36947_",
  "_36948_",
  "_36949_",
  "_36950_",
  "_36951_",
  "_36952_",
  "_36953_",
  "_36954_",
  "_36955_",
  "_36956_",
  "_36957_",
  "_36958_",
  "_36959_",
  "_36960_",
  "_36961_",
  "_36962_",
  "_36963_",
  "_36964_",
  "_36965_",
  "_36966_",
  "_36967_",
  "_36968_",
  "_36969_",
  "_36970_",
  "_36971_",
  "_36972_",
  "_36973_",
  "_36974_",
  "_36975_",
  "_36976_",
  "_36977_",
  "_36978_",
  "_36979_",
  "_36980_",
  "_36981_",
  "_36982_",
  "_36983_",
  "_36984_",
  "_36985_",
  "_36986_",
  "_36987_",
  "_36988_",
  "_36989_",
  "_36990_",
  "_36991_",
  "_36992_",
  "_36993_",
  "_36994_",
  "_36995_",
  "_36996_",
  "_36997_",
  "_36998_",
  "_36999_",
  "_37000_",
  "_37001_",
  "_37002_",
  "_37003_",
  "_37004_",
  "_37005_",
  "_37006_",
  "_37007_",
  "_37008_",
  "_37009_",
  "_37010_",
  "_37011_",
  "_37012_",
  "_37013_",
  "_37014_",
  "_37015_",
  "_37016_",
  "_37017_",
  "_37020_",
  "_37021_",
  "_37022_",
  "_37023_",
  "_37024_",
  "_37025_",
  "_37026_",
  "_37027_",
  "_37028_",
  "_37029_",
  "_37030_",
  "_37031_",
  "_37032_",
  "_37033_",
  "_37034_",
  "_37035_",
  "_37036_",
  "_37037_",
  "_37038_",
  "_37039_",
  "_37040_",
  "_37041_",
  "_37042_",
  "_37043_",
  "_37044_",
  "_37045_",
  "_37046_",
  "_37047_",
  "_37048_",
  "_37049_",
  "_37050_",
  "_37051_",
  "_37052_",
  "_37053_",
  "_37054_",
  "_37055_",
  "_37056_",
  "_37058_",
  "_37059_",
  "_37060_",
  "_37061_",
  "_37062_",
  "_37063_",
  "_37064_",
  "_37065_",
  "_37066_",
  "_37067_",
  "_37068_",
  "_37069_",
  "_37070_",
  "_37071_",
  "_37072_",
  "_37073_",
  "_37074_",
  "_37075_",
  "_37076_",
  "_37077_",
  "_37078_",
  "_37079_",
  "_37080_",
  "_37081_",
  "_37082_",
  "_37083_",
  "_37084_",
  "_37085_",
  "_37086_",
  "_37087_",
  "_37088_",
  "_37089_",
  "_37090_",
  "_37091_",
  "_37092_",
  "_37093_",
  "_37094_",
  "_37095_",
  "_37096_",
  "_37097_",
  "_37099_",
  "_37100_",
  "_37101_",
  "_37102_",
  "_37103_",
  "_37104_",
  "_37105_",
  "_37106_",
  "_37107_",
  "_37108_",
  "_37109_",
  "_37110_",
  "_37111_",
  "_37112_",
  "_37113_",
  "_37831_",
  "_38086_",
  "_38373_",
  "_38756_",
  "_38957_",
  "_39285_",
  "_39286_",
  "_39288_",
  "_39290_",
  "_39293_",
  "_39294_",
  "_39295_",
  "_39296_",
  "_39298_",
  "_39313_",
  "_39314_",
  "_39315_",
  "_39316_",
  "_39317_",
  "_39318_",
  "_39319_",
  "_39351_",
  "_39354_",
  "_39355_",
  "_39357_",
  "_39358_",
  "_39360_",
  "_39361_",
  "_39363_",
  "_39364_",
  "_39365_",
  "_39366_",
  "_39367_",
  "_39368_",
  "_39369_",
  "_39370_",
  "_39371_",
  "_39372_",
  "_39374_",
  "_39375_",
  "_39377_",
  "_39378_",
  "_39380_",
  "_39381_",
  "_39383_",
  "_39384_",
  "_39385_",
  "_39386_",
  "_39387_",
  "_39388_",
  "_39389_",
  "_39390_",
  "_39391_",
  "_39394_",
  "_39395_",
  "_39397_",
  "_39398_",
  "_39400_",
  "_39401_",
  "_39403_",
  "_39404_",
  "_39405_",
  "_39406_",
  "_39407_",
  "_39408_",
  "_39409_",
  "_39410_",
  "_39411_",
  "_39413_",
  "_39414_",
  "_39416_",
  "_39417_",
  "_39419_",
  "_39420_",
  "_39422_",
  "_39423_",
  "_39424_",
  "_39425_",
  "_39426_",
  "_39427_",
  "_39428_",
  "_39429_",
  "_39431_",
  "_39433_",
  "_39434_",
  "_39436_",
  "_39437_",
  "_39439_",
  "_39440_",
  "_39441_",
  "_39442_",
  "_39443_",
  "_39444_",
  "_39445_",
  "_39446_",
  "_39447_",
  "_39448_",
  "_39449_",
  "_39451_",
  "_39452_",
  "_39454_",
  "_39455_",
  "_39457_",
  "_39458_",
  "_39460_",
  "_39461_",
  "_39462_",
  "_39463_",
  "_39464_",
  "_39465_",
  "_39466_",
  "_39467_",
  "_39469_",
  "_39470_",
  "_39472_",
  "_39473_",
  "_39475_",
  "_39476_",
  "_39478_",
  "_39479_",
  "_39480_",
  "_39481_",
  "_39482_",
  "_39483_",
  "_39484_",
  "_39485_",
  "_39486_",
  "_39488_",
  "_39489_",
  "_39490_",
  "_39491_",
  "_39493_",
  "_39494_",
  "_39496_",
  "_39497_",
  "_39498_",
  "_39499_",
  "_39500_",
  "_39501_",
  "_39502_",
  "_39503_",
  "_39504_",
  "_39505_",
  "_39507_",
  "_39508_",
  "_39510_",
  "_39511_",
  "_39512_",
  "_39513_",
  "_39514_",
  "_39515_",
  "_39516_",
  "_39517_",
  "_39518_",
  "_39519_",
  "_39520_",
  "_39521_",
  "_39522_",
  "_39523_",
  "_39524_",
  "_39525_",
  "_39526_",
  "_39528_",
  "_39529_",
  "_39531_",
  "_39532_",
  "_39533_",
  "_39534_",
  "_39535_",
  "_39536_",
  "_39537_",
  "_39538_",
  "_39539_",
  "_39541_",
  "_39542_",
  "_39544_",
  "_39545_",
  "_39546_",
  "_39547_",
  "_39549_",
  "_39550_",
  "_39551_",
  "_39552_",
  "_39553_",
  "_39554_",
  "_39555_",
  "_39556_",
  "_39557_",
  "_39559_",
  "_39560_",
  "_39562_",
  "_39563_",
  "_39565_",
  "_39566_",
  "_39567_",
  "_39569_",
  "_39570_",
  "_39571_",
  "_39572_",
  "_39573_",
  "_39574_",
  "_39575_",
  "_39576_",
  "_39577_",
  "_39578_",
  "_39579_",
  "_39581_",
  "_39582_",
  "_39583_",
  "_39584_",
  "_39586_",
  "_39587_",
  "_39588_",
  "_39589_",
  "_39590_",
  "_39591_",
  "_39592_",
  "_39593_",
  "_39594_",
  "_39596_",
  "_39597_",
  "_39598_",
  "_39599_",
  "_39601_",
  "_39602_",
  "_39604_",
  "_39605_",
  "_39606_",
  "_39607_",
  "_39608_",
  "_39609_",
  "_39610_",
  "_39611_",
  "_39614_",
  "_39615_",
  "_39617_",
  "_39618_",
  "_39620_",
  "_39621_",
  "_39623_",
  "_39624_",
  "_39625_",
  "_39626_",
  "_39627_",
  "_39628_",
  "_39629_",
  "_39630_",
  "fanout8146",
  "fanout8216",
  "fanout8312",
  "fanout8337",
  "fanout9255",
  "fanout9260",
  "rebuffer209",
  "rebuffer258",
  "rebuffer259",
  "rebuffer26",
  "rebuffer3137",
  "rebuffer3138",
  "rebuffer3140",
  "rebuffer3141",
  "rebuffer3142",
  "rebuffer3143",
  "rebuffer3146",
  "rebuffer3147",
  "rebuffer3189",
  "rebuffer3206",
  "rebuffer3236",
  "rebuffer3239",
  "rebuffer325",
  "rebuffer326",
  "rebuffer3346",
  "rebuffer338",
  "rebuffer339",
  "rebuffer340",
  "rebuffer3427",
  "rebuffer3442",
  "rebuffer3449",
  "rebuffer3452",
  "rebuffer3459",
  "rebuffer346",
  "rebuffer347",
  "rebuffer354",
  "rebuffer3544",
  "rebuffer3547",
  "rebuffer355",
  "rebuffer356",
  "rebuffer357",
  "rebuffer39",
  "rebuffer4027",
  "rebuffer4031",
  "rebuffer4039",
  "rebuffer4045",
  "rebuffer4046",
  "rebuffer4047",
  "rebuffer4048",
  "rebuffer4049",
  "rebuffer4050",
  "rebuffer4051",
  "rebuffer4667",
  "rebuffer4786",
  "rebuffer4829",
  "rebuffer4830",
  "rebuffer4831",
  "rebuffer4887",
  "rebuffer4909",
  "rebuffer6694",
  "rebuffer6698",
  "rebuffer7170",
  "rebuffer7264",
  "rebuffer7583",
]
# except: end

[[corner]]
name = "slow_1p08V_125C"
lib = "$cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The speed grade: core_clk at 100 MHz
[[goal]]
figure = "period_core_clk_ns"
max = 10.0

[[mode]]
name = "func"
sdc = ["constraints/ldpc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_core_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ldpc_core_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# The offset run of release 1.4: register 0x44 and frames decoded at every
# offset, from the patched copy (doc/plan.rst, section Release 1.4). It
# counts for bench, coverage and mutants, though not at a release.
[[extra_bench]]
top = "offset_tb"
files = [
  "build/eco_src/rtl/seashore_pkg.sv",
  "build/eco_src/rtl/seashore_ldpc.sv",
  "build/eco_src/rtl/async_fifo.sv",
  "build/eco_src/rtl/bist_control.sv",
  "build/eco_src/rtl/clock_mux.sv",
  "build/eco_src/rtl/dispatcher.sv",
  "build/eco_src/rtl/frame_staging.sv",
  "build/eco_src/rtl/jtag_tap.sv",
  "build/eco_src/rtl/link_rx.sv",
  "build/eco_src/rtl/link_tx.sv",
  "build/eco_src/rtl/packet_parser.sv",
  "build/eco_src/rtl/recon_controller.sv",
  "build/eco_src/rtl/reset_sync.sv",
  "build/eco_src/rtl/result_arbiter.sv",
  "build/eco_src/rtl/skid_buffer.sv",
  "build/eco_src/rtl/stage_bist.sv",
  "build/eco_src/rtl/sync_2ff.sv",
  "build/eco_src/tb/offset_tb.sv"
]
plusargs = ["+test=registers", "+test=decode", "+test=reveal", "+test=resets"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
# Peak power: the window in which all four cores decode back to back, from
# the fourth frame released into a core to the release of the last one, as
# the workload run prints it (doc/plan.rst, section Power).
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
