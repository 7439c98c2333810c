# Written by scripts/frozen_except.py from the ECO's record of the cells it
# took out and put in; regenerated with make md-frozen.
[frozen]
start = "build/cluster/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "_46570_",
  "_46573_",
  "_46575_",
  "_46582_",
  "_46586_",
  "_46592_",
  "_46599_",
  "_46600_",
  "_46604_",
  "_46610_",
  "_46617_",
  "_46618_",
  "_46619_",
  "_60497_",
  "_60498_",
  "_60499_",
  "_60505_",
  "_60506_",
  "_60507_",
  "_60508_",
  "_60509_",
  "_60510_",
  "_60511_",
  "_60512_",
  "_60513_",
  "_60514_",
  "_60515_",
  "_60516_",
  "_60517_",
  "_60518_",
  "_60519_",
  "_60521_",
  "_60522_",
  "_60523_",
  "_60524_",
  "_60525_",
  "_60725_",
  "_60732_",
  "_60737_",
  "_60743_",
  "_60747_",
  "_60754_",
  "_60755_",
  "_60757_",
  "_60770_",
  "_60771_",
  "_60772_",
  "_60773_",
  "_60774_",
  "_61785_",
  "_61792_",
  "_61800_",
  "_61801_",
  "_61805_",
  "_61811_",
  "_61817_",
  "_61824_",
  "_61825_",
  "_61827_",
  "_61835_",
  "_61842_",
  "_61843_",
  "_61847_",
  "_61853_",
  "_61860_",
  "_61861_",
  "_61869_",
  "_61871_",
  "_61878_",
  "_61879_",
  "_61880_",
  "_61883_",
  "_61890_",
  "_61891_",
  "_61903_",
  "_61904_",
  "_61907_",
  "_61915_",
  "_61922_",
  "_61923_",
  "_61927_",
  "_61933_",
  "_61940_",
  "_61941_",
  "_61943_",
  "_61951_",
  "_61958_",
  "_61959_",
  "_61967_",
  "_61969_",
  "_61976_",
  "_61977_",
  "_61978_",
  "_61979_",
  "_63722_",
  "_64415_",
  "_64416_",
  "_64417_",
  "_65429_",
  "hold12622",
  "hold12623",
  "hold13747",
  "rebuffer10713",
  "rebuffer10714",
  "rebuffer1213",
  "rebuffer4699",
  "remap11072",
  "remap11509",
  "remap19719",
  "remap19723",
  "remap19724",
  "remap19725",
  "remap19726",
  "remap19757",
  "remap19758",
  "u_registers.rbist_fault$_DFFE_PP_",
  "u_registers.rbist_sram_fault[0]$_DFFE_PP_",
  "u_registers.rbist_sram_fault[1]$_DFFE_PP_",
  "u_registers.rbist_sram_fault[2]$_DFFE_PP_",
  "u_registers.rbist_sram_fault[3]$_DFFE_PP_",
  "u_registers.rbist_sram_fault[4]$_DFFE_PP_",
  "u_registers.rbist_sram_fault[5]$_DFFE_PP_",
  "u_registers.rbist_sram_fault[6]$_DFFE_PP_",
  "u_registers.rbist_sram_fault[7]$_DFFE_PP_",
  "u_reorder_bist.failed$_DFFE_PP_",
  "u_reorder_bist.failed[0]$_DFFE_PP_",
  "u_reorder_bist.failed[1]$_DFFE_PP_",
  "u_reorder_bist.failed[2]$_DFFE_PP_",
  "u_reorder_bist.failed[3]$_DFFE_PP_",
  "u_reorder_bist.failed[4]$_DFFE_PP_",
  "u_reorder_bist.failed[5]$_DFFE_PP_",
  "u_reorder_bist.failed[6]$_DFFE_PP_",
  "u_reorder_bist.failed[7]$_DFFE_PP_",
]
reason = "the ECO removes 115 gates that drive nothing after the change and the 2 registers that the patch drops; the clock tree loses those registers and gains 16 new ones as sinks"
