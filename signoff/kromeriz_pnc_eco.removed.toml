# written by flow/scripts/change_except.py (make eco-except) from the cells
# that the ECO removed from release 1.1's final database, and those that its
# repair resized and moved
[frozen]
except = [
    "_085388_",
    "_085399_",
    "_085400_",
    "_085404_",
    "_085406_",
    "_085407_",
    "_085408_",
    "_085410_",
    "_085412_",
    "_085413_",
    "_085418_",
    "_085420_",
    "_085423_",
    "_085424_",
    "_085427_",
    "_085430_",
    "_085434_",
    "_085438_",
    "_085441_",
    "_085444_",
    "_085447_",
    "_085451_",
    "_085455_",
    "_085458_",
    "_085463_",
    "_085467_",
    "_085468_",
    "_085487_",
    "_085488_",
    "_085496_",
    "_085497_",
    "_085502_",
    "_085509_",
    "_085512_",
    "_085515_",
    "_085518_",
    "_085521_",
    "_085523_",
    "_085524_",
    "_085532_",
    "_085533_",
    "_085538_",
    "_085539_",
    "_085540_",
    "_085543_",
    "_085546_",
    "_085547_",
    "_085550_",
    "_085553_",
    "_085554_",
    "_085555_",
    "_085559_",
    "_085563_",
    "_085564_",
    "_085565_",
    "_085566_",
    "_085576_",
    "_085577_",
    "_085586_",
    "_085587_",
    "_085588_",
    "_085591_",
    "_085594_",
    "_085595_",
    "_085598_",
    "_085602_",
    "_085603_",
    "_085604_",
    "_085605_",
    "_085615_",
    "_085620_",
    "_085621_",
    "_085623_",
    "_085632_",
    "_085633_",
    "_085639_",
    "_085640_",
    "_085642_",
    "_085643_",
    "_085646_",
    "_085648_",
    "_085649_",
    "_085654_",
    "_085655_",
    "_085660_",
    "_085661_",
    "_085662_",
    "_085665_",
    "_085668_",
    "_085669_",
    "_085672_",
    "_085675_",
    "_085676_",
    "_085677_",
    "_085678_",
    "_085683_",
    "_085684_",
    "_085689_",
    "_085690_",
    "_085691_",
    "_085696_",
    "_085697_",
    "_085702_",
    "_085703_",
    "_085704_",
    "_085705_",
    "_085708_",
    "_085710_",
    "_085711_",
    "_085716_",
    "_085717_",
    "_085723_",
    "_085724_",
    "_085725_",
    "_085730_",
    "_085731_",
    "_085736_",
    "_085737_",
    "_085739_",
    "_085740_",
    "_085749_",
    "_085750_",
    "_085756_",
    "_085757_",
    "_085758_",
    "_085763_",
    "_085764_",
    "_085769_",
    "_085770_",
    "_085771_",
    "_085772_",
    "_085775_",
    "_085776_",
    "_085781_",
    "_085782_",
    "_085787_",
    "_085788_",
    "_085789_",
    "_085794_",
    "_085795_",
    "_085800_",
    "_085801_",
    "_085802_",
    "_085803_",
    "_085808_",
    "_085809_",
    "_085815_",
    "_085816_",
    "_085819_",
    "_085823_",
    "_085824_",
    "_085829_",
    "_085830_",
    "_085833_",
    "_085836_",
    "_085837_",
    "_085838_",
    "_085839_",
    "_085840_",
    "_085845_",
    "_085846_",
    "_085851_",
    "_085852_",
    "_085853_",
    "_085858_",
    "_085859_",
    "_085864_",
    "_085865_",
    "_085866_",
    "_085867_",
    "_085870_",
    "_085872_",
    "_085873_",
    "_085878_",
    "_085879_",
    "_085882_",
    "_085886_",
    "_085887_",
    "_085892_",
    "_085893_",
    "_085896_",
    "_085899_",
    "_085900_",
    "_085901_",
    "_085902_",
    "_085903_",
    "_085909_",
    "_085910_",
    "_085915_",
    "_085916_",
    "_085917_",
    "_085922_",
    "_085923_",
    "_085928_",
    "_085929_",
    "_085930_",
    "_085931_",
    "_085934_",
    "_085937_",
    "_085942_",
    "_085943_",
    "_085946_",
    "_085950_",
    "_085951_",
    "_085956_",
    "_085957_",
    "_085960_",
    "_085964_",
    "_085965_",
    "_085966_",
    "_085967_",
    "_085972_",
    "_085973_",
    "_085978_",
    "_085979_",
    "_085980_",
    "_085985_",
    "_085986_",
    "_085991_",
    "_085992_",
    "_085993_",
    "_085994_",
    "_085999_",
    "_086000_",
    "_086003_",
    "_086006_",
    "_086007_",
    "_086008_",
    "_086013_",
    "_086014_",
    "_086017_",
    "_086020_",
    "_086021_",
    "_086022_",
    "_086023_",
    "_086026_",
    "_086029_",
    "_086030_",
    "_086035_",
    "_086036_",
    "_086041_",
    "_086042_",
    "_086043_",
    "_086046_",
    "_086049_",
    "_086050_",
    "_086053_",
    "_086056_",
    "_086057_",
    "_086058_",
    "_086059_",
    "_086065_",
    "_086071_",
    "_086072_",
    "_086078_",
    "_086084_",
    "_086085_",
    "_086086_",
    "_086089_",
    "_086092_",
    "_086093_",
    "_086098_",
    "_086099_",
    "_086104_",
    "_086105_",
    "_086106_",
    "_086109_",
    "_086112_",
    "_086113_",
    "_086116_",
    "_086119_",
    "_086120_",
    "_086121_",
    "_086122_",
    "_086125_",
    "_086130_",
    "_086131_",
    "_086136_",
    "_086137_",
    "_086138_",
    "_086143_",
    "_086144_",
    "_086149_",
    "_086150_",
    "_086151_",
    "_086152_",
    "_086155_",
    "_086156_",
    "_086160_",
    "_086163_",
    "_086165_",
    "_086166_",
    "_086167_",
    "_086168_",
    "_086181_",
    "_086184_",
    "_086187_",
    "_086188_",
    "_086191_",
    "_086194_",
    "_086195_",
    "_086196_",
    "_086201_",
    "_086202_",
    "_086207_",
    "_086208_",
    "_086209_",
    "_086214_",
    "_086215_",
    "_086220_",
    "_086221_",
    "_086222_",
    "_086223_",
    "_086224_",
    "_112346_",
    "_112348_",
    "_112349_",
    "_112350_",
    "_112351_",
    "_112352_",
    "_112353_",
    "_112354_",
    "_112355_",
    "_112356_",
    "_112357_",
    "_112358_",
    "_112359_",
    "_112360_",
    "_112361_",
    "_112363_",
    "_112364_",
    "_112365_",
    "_112366_",
    "_112367_",
    "_112368_",
    "_112369_",
    "_112370_",
    "_112371_",
    "_112372_",
    "_112373_",
    "_112374_",
    "_112375_",
    "_112376_",
    "place5409",
    "place5410",
    "place5469",
    "place5470",
    "place5471",
    "place5472",
    "place5473",
    "place5474",
    "place5475",
    "place5476",
    "place5477",
    "place5478",
    "place5479",
    "place5480",
    "place5481",
    "place5482",
    "place5483",
    "place5484",
    "place5485",
    "place5486",
    "place5647",
    "place5648",
    "place5649",
    "place5650",
    "place5651",
    "place5716",
    "place5717",
    "place5718",
    "place5719",
    "place5720",
    "place6496",
    # resized by the ECO's slew or setup repair and moved by its legalizer
    "_085753_",
    "_085790_",
    "_085834_",
    "_086111_",
    "_086186_",
]
reason = "cells of the old cones of the changed ends, which the new cones replace and which drive nothing after the change; and start cells that the ECO's repair resized, so that its legalizer moved them"
