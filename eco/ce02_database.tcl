# Revision 0xCE02: the spliced DEF as a database

set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(OUT_ODB)
