include = "signoff/pnc_top.limits.toml"
name = "pnc_top_line_mask"
design = "build/eco/line_mask/src/design.json"

[files]
synth = "build/eco/line_mask/synth/synth.v"
def = "build/eco/line_mask/final/final.def"
gds = "build/eco/line_mask/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_top.shift.sdc"]

# In shift mode every port but the clocks, strobes and resets is timed on
# scan_clk, with the same half period as the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In functional mode the scan inputs of the partitions are clk_dsp data at
# their pins, so the block ports keep the report stream's budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.6]

# APB accesses are word aligned
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are addressed by word with apb_paddr[11:2]"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "pnc_part"
lef = "build/pnc_part/views/pnc_part.lef"
gds = "build/pnc_part/views/pnc_part.gds"
lib = { slow = "build/pnc_part/views/pnc_part_slow.lib", typical = "build/pnc_part/views/pnc_part_typ.lib", fast = "build/pnc_part/views/pnc_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement, and the RTL ties the scan outputs low"

# RESETS AND STROBES
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_afe_n", "presetn"]
reason = "outside pins, each asserted at once and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["disp_line", "disp_frame"]
reason = "outside pins, each into a two-flop synchronizer of the hop scheduler"

# FRONT-END FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["u_afe_rx.*wr_gray*", "u_afe_rx.*rd_gray*"]
reason = "Gray pointer of a front-end FIFO, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_afe_rx.*entry*"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_rx.flush_req*", "u_afe_rx.ack*", "u_afe_rx.closed*"]
reason = "request, acknowledge and write-side state of the FIFO flush handshake, each into a two-flop synchronizer"

# REGISTER HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_cfg_handshake.req*", "u_apb_regs.u_cfg_handshake.ack*", "u_apb_regs.u_acc_handshake.req*", "u_apb_regs.u_acc_handshake.ack*"]
reason = "request and acknowledge of a register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot*", "u_apb_regs.snapshot_mask*", "u_apb_regs.acc_op*", "u_apb_regs.acc_cmd*", "u_apb_regs.resp_data*", "u_apb_regs.resp_error*"]
reason = "held data of a request/acknowledge handshake, stable from before the request until after the acknowledge; the line mask travels in the configuration snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.u_dsp_rst.held_n*", "u_clk_rst.u_apb_rst.held_n*"]
reason = "synchronized reset of one domain, seen by the other side of the register handshakes through a two-flop synchronizer"

[power]
workload = "test=workload"

# ECO ON THE RELEASED TOP
[frozen]
start = "build/pnc_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_apb_regs.line_mask*", "u_apb_regs.snapshot_mask*", "u_apb_regs.copy_mask*", "u_pos.symbol_mask*", "eco_*",
  # Removed as dead logic. Written by eco/line_mask/frozen_except.py from the logic step's cells_removed.txt
  "_32387_",
  "_32517_",
  "_32525_",
  "_32532_",
  "_32539_",
  "_32547_",
  "_32554_",
  "_32558_",
  "_32564_",
  "_32569_",
  "_32574_",
  "_32399_",
  "_32578_",
  "_32582_",
  "_32587_",
  "_32591_",
  "_32595_",
  "_32598_",
  "_32600_",
  "_32602_",
  "hold8221",
  "_32608_",
  "_32410_",
  "hold7961",
  "_32612_",
  "_32420_",
  "_32444_",
  "_32455_",
  "_32465_",
  "_32484_",
  "_32498_",
  "_32509_",
  "hold7948",
  "_35142_",
  "_21299_",
  "_21372_",
  "_21378_",
  "_21383_",
  "_21389_",
  "_21394_",
  "_21401_",
  "_21406_",
  "_21414_",
  "_21421_",
  "_21430_",
  "_21305_",
  "_21435_",
  "_21442_",
  "_21448_",
  "_21455_",
  "_21458_",
  "_21463_",
  "_21472_",
  "_21481_",
  "_21489_",
  "_21497_",
  "_21313_",
  "_21504_",
  "_21509_",
  "_21515_",
  "_21520_",
  "_21526_",
  "_21531_",
  "_21537_",
  "_21542_",
  "_21548_",
  "_21553_",
  "remap6356",
  "_21559_",
  "_21564_",
  "_21570_",
  "_21576_",
  "_21583_",
  "_21589_",
  "_21597_",
  "_21604_",
  "_21610_",
  "_21613_",
  "_21337_",
  "_21620_",
  "_21626_",
  "_21633_",
  "remap6355",
  "_21647_",
  "_21654_",
  "_21659_",
  "_21665_",
  "_21670_",
  "_21676_",
  "_21345_",
  "_21681_",
  "_21687_",
  "_21692_",
  "_21698_",
  "_21703_",
  "_21709_",
  "_21715_",
  "_21721_",
  "_21727_",
  "_21734_",
  "_21350_",
  "_21740_",
  "_21748_",
  "_21753_",
  "_21760_",
  "_21763_",
  "_21768_",
  "_21774_",
  "_21783_",
  "_21790_",
  "_21796_",
  "_21356_",
  "_21802_",
  "_21807_",
  "_21814_",
  "_21819_",
  "_21826_",
  "_21831_",
  "_21838_",
  "_21843_",
  "_21848_",
  "_21855_",
  "_21361_",
  "_21861_",
  "_21867_",
  "_21874_",
  "_21880_",
  "_21889_",
  "_21894_",
  "_21900_",
  "_21905_",
  "_21912_",
  "_21915_",
  "_21367_",
  "_23624_",
  "_23699_",
  "_23704_",
  "_23709_",
  "_23714_",
  "_23720_",
  "_23725_",
  "_23730_",
  "_23735_",
  "_23740_",
  "_23745_",
  "_23634_",
  "_23750_",
  "_23755_",
  "_23760_",
  "_23765_",
  "_23770_",
  "_23649_",
  "_23654_",
  "_23659_",
  "_23666_",
  "_23675_",
  "_23680_",
  "_23685_",
  "_23690_",
  "_23466_",
  "_23534_",
  "_23539_",
  "_23544_",
  "_23549_",
  "_23554_",
  "_23559_",
  "_23564_",
  "_23569_",
  "_23574_",
  "_23579_",
  "_23480_",
  "_23584_",
  "_23589_",
  "_23594_",
  "_23599_",
  "_23604_",
  "_23487_",
  "_23492_",
  "_23497_",
  "_23502_",
  "_23509_",
  "_23516_",
  "_23522_",
  "_23529_",
  "_32382_",
  "_32386_",
  "_32515_",
  "_32516_",
  "_32523_",
  "_32524_",
  "_32531_",
  "_32538_",
  "_32545_",
  "_32546_",
  "_32553_",
  "rebuffer7491",
  "_32556_",
  "_32557_",
  "_32561_",
  "_32563_",
  "_32567_",
  "_32568_",
  "_32572_",
  "_32573_",
  "_32397_",
  "_32398_",
  "_32576_",
  "_32577_",
  "_32580_",
  "_32581_",
  "_32585_",
  "_32586_",
  "rebuffer7505",
  "_32589_",
  "_32590_",
  "rebuffer7503",
  "_32592_",
  "_32594_",
  "_32597_",
  "_32599_",
  "_32601_",
  "_32606_",
  "_32607_",
  "_32408_",
  "_32409_",
  "_32610_",
  "_32611_",
  "_32418_",
  "_32419_",
  "_32443_",
  "_32454_",
  "_32464_",
  "_32483_",
  "_32497_",
  "_32508_",
  "_35258_",
  "_33585_",
  "_21298_",
  "rebuffer7175",
  "rebuffer7493",
  "_21376_",
  "_21377_",
  "_21381_",
  "_21382_",
  "_21387_",
  "_21388_",
  "_21392_",
  "_21393_",
  "rebuffer7510",
  "_21404_",
  "_21405_",
  "rebuffer4043",
  "_21418_",
  "_21420_",
  "rebuffer7517",
  "rebuffer3355",
  "rebuffer4101",
  "rebuffer4119",
  "_21446_",
  "_21447_",
  "_21452_",
  "_21454_",
  "_21456_",
  "_21457_",
  "_21462_",
  "rebuffer5171",
  "_21471_",
  "_21480_",
  "_21485_",
  "rebuffer5201",
  "_21496_",
  "rebuffer5227",
  "fanout5982",
  "_21312_",
  "rebuffer7294",
  "_21502_",
  "_21503_",
  "_21507_",
  "_21508_",
  "_21513_",
  "_21514_",
  "_21518_",
  "_21519_",
  "_21524_",
  "_21525_",
  "_21529_",
  "_21530_",
  "_21535_",
  "_21536_",
  "rebuffer2706",
  "_21540_",
  "_21541_",
  "_21546_",
  "_21547_",
  "_21551_",
  "_21552_",
  "_21318_",
  "rebuffer5200",
  "_21557_",
  "_21558_",
  "_21562_",
  "_21563_",
  "_21568_",
  "_21569_",
  "_21574_",
  "_21575_",
  "rebuffer4048",
  "_21585_",
  "_21588_",
  "rebuffer4102",
  "_21602_",
  "_21603_",
  "_21598_",
  "_21609_",
  "rebuffer2703",
  "remap6476",
  "_21336_",
  "rebuffer5226",
  "_21617_",
  "_21625_",
  "_21630_",
  "_21632_",
  "_21640_",
  "_21645_",
  "_21646_",
  "_21652_",
  "_21653_",
  "_21657_",
  "_21658_",
  "_21663_",
  "_21664_",
  "_21669_",
  "_21674_",
  "_21675_",
  "_21344_",
  "rebuffer5238",
  "_21679_",
  "_21680_",
  "_21685_",
  "_21686_",
  "_21690_",
  "_21691_",
  "_21696_",
  "_21697_",
  "rebuffer2713",
  "_21701_",
  "_21702_",
  "rebuffer2712",
  "_21707_",
  "_21708_",
  "_21712_",
  "_21714_",
  "_21719_",
  "_21720_",
  "rebuffer5290",
  "_21733_",
  "_21349_",
  "rebuffer5244",
  "_21738_",
  "_21739_",
  "_21746_",
  "_21751_",
  "_21752_",
  "_21757_",
  "_21759_",
  "rebuffer2711",
  "_21761_",
  "_21762_",
  "rebuffer2710",
  "_21765_",
  "_21767_",
  "_21771_",
  "_21773_",
  "_21778_",
  "_21782_",
  "_21787_",
  "_21789_",
  "_21794_",
  "_21795_",
  "_21355_",
  "rebuffer5251",
  "_21800_",
  "_21801_",
  "_21805_",
  "_21806_",
  "_21811_",
  "_21813_",
  "_21817_",
  "_21818_",
  "_21823_",
  "_21825_",
  "rebuffer2719",
  "_21829_",
  "_21830_",
  "_21835_",
  "_21837_",
  "_21841_",
  "_21842_",
  "_21846_",
  "_21847_",
  "_21852_",
  "_21853_",
  "_21360_",
  "rebuffer2700",
  "rebuffer5262",
  "_21859_",
  "_21860_",
  "_21865_",
  "_21866_",
  "rebuffer4044",
  "_21876_",
  "_21879_",
  "rebuffer4081",
  "_21892_",
  "_21893_",
  "_21898_",
  "_21899_",
  "_21903_",
  "_21904_",
  "_21909_",
  "_21910_",
  "_21911_",
  "_21913_",
  "_21914_",
  "_21366_",
  "rebuffer2699",
  "rebuffer5268",
  "_23608_",
  "_23618_",
  "_23623_",
  "rebuffer3761",
  "_23691_",
  "_23695_",
  "_23698_",
  "rebuffer7453",
  "_23700_",
  "_23702_",
  "_23703_",
  "rebuffer3769",
  "_23705_",
  "_23707_",
  "_23708_",
  "rebuffer3770",
  "_23710_",
  "_23712_",
  "_23713_",
  "rebuffer7454",
  "_23716_",
  "_23718_",
  "_23719_",
  "rebuffer3771",
  "_23721_",
  "_23723_",
  "_23724_",
  "rebuffer7455",
  "_23726_",
  "_23728_",
  "_23729_",
  "rebuffer3772",
  "_23731_",
  "_23733_",
  "_23734_",
  "rebuffer3773",
  "_23736_",
  "_23738_",
  "_23739_",
  "rebuffer3774",
  "_23741_",
  "_23743_",
  "_23744_",
  "rebuffer3775",
  "_23626_",
  "_23632_",
  "_23633_",
  "rebuffer3762",
  "_23746_",
  "_23748_",
  "_23749_",
  "rebuffer3776",
  "_23751_",
  "_23753_",
  "_23754_",
  "rebuffer3777",
  "_23756_",
  "_23758_",
  "_23759_",
  "rebuffer3778",
  "_23761_",
  "_23763_",
  "_23764_",
  "rebuffer3779",
  "_23766_",
  "_23767_",
  "_23768_",
  "_23769_",
  "_23637_",
  "_23645_",
  "_23648_",
  "rebuffer3763",
  "_23650_",
  "_23652_",
  "_23653_",
  "rebuffer7451",
  "_23655_",
  "_23657_",
  "_23658_",
  "rebuffer3764",
  "_23660_",
  "_23664_",
  "_23665_",
  "rebuffer7452",
  "_23667_",
  "_23671_",
  "_23674_",
  "rebuffer3765",
  "_23676_",
  "_23678_",
  "_23679_",
  "rebuffer3766",
  "_23681_",
  "_23683_",
  "_23684_",
  "rebuffer3767",
  "_23686_",
  "_23688_",
  "_23689_",
  "rebuffer3768",
  "_23442_",
  "_23448_",
  "_23465_",
  "rebuffer7449",
  "_23531_",
  "_23532_",
  "_23533_",
  "rebuffer7426",
  "_23536_",
  "_23538_",
  "rebuffer3758",
  "rebuffer7427",
  "_23540_",
  "_23541_",
  "_23543_",
  "rebuffer3759",
  "_23545_",
  "_23546_",
  "_23547_",
  "_23548_",
  "_23550_",
  "_23551_",
  "_23553_",
  "remap6432",
  "_23555_",
  "_23556_",
  "_23557_",
  "_23558_",
  "_23560_",
  "_23561_",
  "_23563_",
  "rebuffer5264",
  "_23565_",
  "_23566_",
  "_23567_",
  "_23568_",
  "_23570_",
  "_23571_",
  "_23572_",
  "_23573_",
  "_23575_",
  "_23576_",
  "_23577_",
  "_23578_",
  "_23469_",
  "_23473_",
  "_23478_",
  "_23479_",
  "_23580_",
  "_23581_",
  "_23583_",
  "rebuffer5253",
  "_23586_",
  "_23588_",
  "rebuffer5254",
  "rebuffer5255",
  "_23591_",
  "_23593_",
  "rebuffer5256",
  "rebuffer7428",
  "_23596_",
  "_23598_",
  "rebuffer5257",
  "rebuffer7429",
  "_23600_",
  "_23601_",
  "_23602_",
  "_23603_",
  "_23484_",
  "_23486_",
  "rebuffer3755",
  "rebuffer5252",
  "_23488_",
  "_23489_",
  "_23490_",
  "_23491_",
  "_23493_",
  "_23494_",
  "_23495_",
  "_23496_",
  "_23498_",
  "_23499_",
  "_23501_",
  "rebuffer7425",
  "_23503_",
  "_23504_",
  "_23508_",
  "remap6431",
  "_23510_",
  "_23511_",
  "_23515_",
  "rebuffer3757",
  "_23517_",
  "_23519_",
  "_23521_",
  "rebuffer7450",
  "_23525_",
  "_23526_",
  "_23528_",
  "rebuffer5263",
  "_32378_",
  "rebuffer4026",
  "rebuffer3967",
  "rebuffer3887",
  "rebuffer7504",
  "rebuffer3993",
  "load_slew6085",
  "rebuffer7489",
  "rebuffer3969",
  "rebuffer7490",
  "_32555_",
  "rebuffer3545",
  "_32560_",
  "_32566_",
  "_32571_",
  "_32396_",
  "_32575_",
  "_32579_",
  "_32584_",
  "_32588_",
  "_32605_",
  "_32407_",
  "_32609_",
  "rebuffer7506",
  "_32417_",
  "_32423_",
  "_32442_",
  "_32445_",
  "_32453_",
  "_32456_",
  "_32462_",
  "_32467_",
  "_32481_",
  "_32494_",
  "rebuffer7501",
  "_35257_",
  "rebuffer5187",
  "rebuffer7174",
  "rebuffer7492",
  "rebuffer2696",
  "rebuffer7509",
  "rebuffer2695",
  "_21412_",
  "rebuffer7516",
  "_21304_",
  "_21434_",
  "_21441_",
  "_21445_",
  "_21451_",
  "_21469_",
  "_21470_",
  "rebuffer2701",
  "_21478_",
  "_21488_",
  "_21494_",
  "rebuffer7293",
  "rebuffer2705",
  "_21317_",
  "rebuffer2704",
  "_21582_",
  "_21587_",
  "_21596_",
  "_21601_",
  "_21608_",
  "remap6475",
  "_21334_",
  "_21624_",
  "_21638_",
  "_21639_",
  "_21644_",
  "remap6390",
  "_21342_",
  "_21726_",
  "_21732_",
  "_21348_",
  "_21744_",
  "_21756_",
  "_21354_",
  "rebuffer2718",
  "rebuffer2717",
  "rebuffer2716",
  "_21359_",
  "rebuffer2715",
  "_21873_",
  "_21878_",
  "_21887_",
  "rebuffer2714",
  "_21907_",
  "_21908_",
  "_21365_",
  "rebuffer3275",
  "rebuffer7396",
  "rebuffer7399",
  "_23613_",
  "_23616_",
  "_23617_",
  "_23692_",
  "rebuffer3459",
  "rebuffer7395",
  "rebuffer7398",
  "rebuffer3462",
  "rebuffer3466",
  "_23701_",
  "rebuffer3461",
  "rebuffer3465",
  "_23706_",
  "_23711_",
  "_23717_",
  "rebuffer3460",
  "rebuffer3464",
  "_23722_",
  "_23727_",
  "rebuffer7394",
  "rebuffer7397",
  "_23732_",
  "fanout8089",
  "_23737_",
  "_23619_",
  "_23620_",
  "_23742_",
  "_23627_",
  "_23747_",
  "_23752_",
  "_23757_",
  "_23762_",
  "_23644_",
  "_23651_",
  "_23656_",
  "_23663_",
  "rebuffer3458",
  "_23668_",
  "_23677_",
  "_23682_",
  "rebuffer3457",
  "_23687_",
  "rebuffer3449",
  "rebuffer7366",
  "_23446_",
  "rebuffer3280",
  "_23458_",
  "rebuffer7390",
  "_23530_",
  "rebuffer3453",
  "rebuffer3456",
  "_23537_",
  "_23535_",
  "rebuffer7388",
  "_23542_",
  "rebuffer7370",
  "rebuffer7393",
  "rebuffer3452",
  "rebuffer3455",
  "rebuffer3279",
  "rebuffer7389",
  "rebuffer3451",
  "rebuffer3454",
  "_23562_",
  "rebuffer3448",
  "rebuffer7365",
  "_23459_",
  "_23462_",
  "_23582_",
  "_23585_",
  "_23587_",
  "_23592_",
  "_23590_",
  "_23597_",
  "_23595_",
  "_23485_",
  "_23481_",
  "rebuffer7367",
  "rebuffer7368",
  "rebuffer7392",
  "_23500_",
  "_23439_",
  "_23512_",
  "_23520_",
  "_23527_",
  "_32369_",
  "_32377_",
  "_32514_",
  "_32522_",
  "rebuffer7502",
  "_32530_",
  "rebuffer7488",
  "_32544_",
  "_32552_",
  "_32559_",
  "_32565_",
  "_32570_",
  "_32390_",
  "_32395_",
  "_32583_",
  "_32404_",
  "_32406_",
  "_32604_",
  "_32414_",
  "_32415_",
  "_32416_",
  "_32432_",
  "_32435_",
  "_32438_",
  "_32441_",
  "_32449_",
  "_32450_",
  "_32451_",
  "_32452_",
  "_32458_",
  "_32459_",
  "_32460_",
  "_32461_",
  "_32471_",
  "_32474_",
  "_32479_",
  "_32480_",
  "_32485_",
  "_32490_",
  "_32493_",
  "rebuffer3885",
  "rebuffer7500",
  "_18507_",
  "_35255_",
  "_35256_",
  "_21296_",
  "_21371_",
  "_21400_",
  "_21410_",
  "_21428_",
  "_21302_",
  "_21433_",
  "_21440_",
  "_21444_",
  "_21450_",
  "rebuffer5181",
  "_21483_",
  "_21309_",
  "_21580_",
  "_21595_",
  "_21607_",
  "_21606_",
  "_21636_",
  "remap6389",
  "_21724_",
  "_21755_",
  "_21871_",
  "_21886_",
  "_21906_",
  "_23614_",
  "_23615_",
  "_23611_",
  "rebuffer7374",
  "rebuffer7375",
  "_23612_",
  "rebuffer7372",
  "rebuffer7371",
  "rebuffer7373",
  "rebuffer7376",
  "_23606_",
  "_23438_",
  "_23444_",
  "rebuffer3450",
  "_23455_",
  "fanout8088",
  "_23433_",
  "rebuffer7391",
  "_23451_",
  "rebuffer7369",
  "_32365_",
  "_32367_",
  "_32368_",
  "_32370_",
  "_32371_",
  "_32372_",
  "_32376_",
  "_32510_",
  "_32511_",
  "_32512_",
  "_32513_",
  "_32518_",
  "_32519_",
  "_32520_",
  "_32521_",
  "rebuffer4027",
  "_32526_",
  "_32527_",
  "_32528_",
  "_32529_",
  "_32537_",
  "_32541_",
  "_32542_",
  "_32543_",
  "_32548_",
  "_32549_",
  "_32550_",
  "rebuffer7443",
  "rebuffer3418",
  "rebuffer3544",
  "_32388_",
  "_32389_",
  "_32391_",
  "_32392_",
  "_32393_",
  "_32394_",
  "_32400_",
  "_32401_",
  "_32402_",
  "_32403_",
  "_32405_",
  "rebuffer6806",
  "_32603_",
  "_32413_",
  "_32429_",
  "_32431_",
  "_32439_",
  "fanout8078",
  "_32448_",
  "_32457_",
  "_32470_",
  "rebuffer3226",
  "_32489_",
  "_32491_",
  "_32507_",
  "hold7950",
  "_35251_",
  "_35254_",
  "_21370_",
  "_21399_",
  "_21426_",
  "rebuffer2698",
  "_21443_",
  "_21594_",
  "_21600_",
  "_21605_",
  "_21750_",
  "_21902_",
  "rebuffer3358",
  "_23609_",
  "_23610_",
  "_23454_",
  "_23450_",
  "rebuffer4032",
  "_32534_",
  "_32535_",
  "_32536_",
  "rebuffer7441",
  "_32540_",
  "fanout8087",
  "fanout6033",
  "rebuffer7442",
  "_32411_",
  "_32412_",
  "_32486_",
  "_32487_",
  "_32502_",
  "_32504_",
  "_32506_",
  "rebuffer3886",
  "_35252_",
  "_35253_",
  "rebuffer2697",
  "_21437_",
  "_21439_",
  "_21593_",
  "_21745_",
  "_21897_",
  "_23605_",
  "rebuffer3357",
  "_32383_",
  "rebuffer7440",
  "rebuffer6186",
  "_32427_",
  "_32551_",
  "_32446_",
  "_32501_",
  "_32503_",
  "_21436_",
  "_21431_",
  "_21438_",
  "_21586_",
  "_21592_",
  "_21737_",
  "_21891_",
  "_23431_",
  "hold7935",
  "_32533_",
  "_32426_",
  "rebuffer3225",
  "_32424_",
  "_32499_",
  "_32500_",
  "rebuffer3228",
  "_32469_",
  "rebuffer5192",
  "_21427_",
  "_21584_",
  "_21735_",
  "_21736_",
  "_21885_",
  "_18505_",
  "_32375_",
  "rebuffer7333",
  "rebuffer3227",
  "rebuffer5193",
  "_32433_",
  "_32440_",
  "_32488_",
  "_32425_",
  "_32436_",
  "_21423_",
  "_21581_",
  "_21731_",
  "_21884_",
  "_32374_",
  "_32434_",
  "_32437_",
  "rebuffer2984",
  "rebuffer2983",
  "_32366_",
  "hold7926",
  "_22184_",
  "_21417_",
  "_21573_",
  "_21577_",
  "_21725_",
  "_21883_",
  "_32379_",
  "hold7978",
  "_21416_",
  "_21572_",
  "_21723_",
  "_21875_",
  "_21411_",
  "_21567_",
  "_21718_",
  "_21872_",
  "_21407_",
  "_21561_",
  "_21711_",
  "_21868_",
  "_21403_",
  "_21556_",
  "_21705_",
  "_21706_",
  "_21864_",
  "_21397_",
  "_21550_",
  "_21700_",
  "_21858_",
  "_21863_",
  "_21391_",
  "_21545_",
  "_21694_",
  "_21695_",
  "_21851_",
  "_21386_",
  "_21539_",
  "_21693_",
  "_21689_",
  "_21850_",
  "_21380_",
  "_21534_",
  "_21684_",
  "_21844_",
  "_21845_",
  "_21375_",
  "_21528_",
  "_21677_",
  "remap6399",
  "_21840_",
  "_21368_",
  "_21369_",
  "_21523_",
  "_21673_",
  "remap6398",
  "_21833_",
  "_21834_",
  "_21364_",
  "_21517_",
  "_21667_",
  "_21672_",
  "_21832_",
  "_21828_",
  "_21357_",
  "_21358_",
  "_21511_",
  "_21512_",
  "_21662_",
  "_21671_",
  "_21821_",
  "_21822_",
  "_21352_",
  "_21353_",
  "_21510_",
  "_21506_",
  "_21655_",
  "_21656_",
  "_21820_",
  "_21816_",
  "_21351_",
  "_21346_",
  "_21347_",
  "_21499_",
  "_21501_",
  "_21649_",
  "remap6346",
  "_21809_",
  "_21810_",
  "_21339_",
  "_21341_",
  "_21498_",
  "_21493_",
  "_21500_",
  "_21648_",
  "remap6302",
  "remap6344",
  "remap6345",
  "_21808_",
  "_21804_",
  "_21332_",
  "_21333_",
  "_21340_",
  "remap6274",
  "_21491_",
  "remap6301",
  "_21798_",
  "_21799_",
  "_21331_",
  "remap6273",
  "remap6298",
  "remap6299",
  "remap6300",
  "_21797_",
  "_21791_",
  "_21793_",
  "_21315_",
  "_21316_",
  "_21477_",
  "_21635_",
  "_21628_",
  "_21629_",
  "_21792_",
  "_21314_",
  "_21307_",
  "_21308_",
  "_21468_",
  "_21634_",
  "_21622_",
  "_21785_",
  "_21786_",
  "_21306_",
  "_21301_",
  "_21467_",
  "_21776_",
  "_21777_",
  "_21295_",
  "_21775_",
  "_21770_",
  "_21764_",
  "_21769_",
  # End of the removed cells
]
reason = "the line mask's 256 registers are new sinks of the pclk and clk_dsp register trees, on new leaf buffers (eco_clk_*) of eight sinks each, fed from buffers with spare fanout because the released leaves are full at the fanout limit; the cells listed by name were left without loads by the copied cones and are removed (build/eco/line_mask/reports/cells_removed.txt gives each one's reason)"

[[goal]]
figure = "cells_moved"
max = 0

# The floorplan check counts 830,435 um2 of free sites in the top's logic regions once the channel west of
# u_part1 is open, and the top is planned at 64% with a tolerance of 3 points
[[goal]]
figure = "logic_utilisation_pct"
value = "100 * cell_area_um2 / 830435"
max = 67

[[goal]]
figure = "cells_added"
max = 3200
