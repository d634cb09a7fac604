include = "signoff/lsi_lane.limits.toml"
design = "designs/lsi_lane.json"

# release 1.3: the released lane with spare cells (make spare-lane), judged
# against the release's own synthesis
[files]
synth = "build/flow/lane/1_synth/lsi_lane.v"
def = "build/spare/lane/6_final.def"
gds = "build/spare/lane/6_final.gds"

[frozen]
start = "build/flow/lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_104_168", "FILLER_104_170", "FILLER_104_172", "FILLER_104_174", "FILLER_104_176", "FILLER_104_178", "FILLER_104_180", "FILLER_104_182", "FILLER_104_184", "FILLER_104_186", "FILLER_114_289", "FILLER_114_291", "FILLER_114_293", "FILLER_114_295", "FILLER_114_297", "FILLER_114_299", "FILLER_114_301", "FILLER_114_303", "FILLER_114_305", "FILLER_114_307", "FILLER_117_328", "FILLER_117_330", "FILLER_117_332", "FILLER_117_334", "FILLER_117_336", "FILLER_117_340", "FILLER_117_342", "FILLER_117_344", "FILLER_117_346", "FILLER_117_348", "FILLER_117_350", "FILLER_117_352", "FILLER_117_354", "FILLER_117_356", "FILLER_117_358", "FILLER_117_967", "FILLER_117_969", "FILLER_117_971", "FILLER_117_973", "FILLER_117_975", "FILLER_117_977", "FILLER_117_979", "FILLER_117_981", "FILLER_117_983", "FILLER_117_985", "FILLER_119_426", "FILLER_119_428", "FILLER_119_430", "FILLER_119_432", "FILLER_119_434", "FILLER_119_436", "FILLER_119_438", "FILLER_119_440", "FILLER_119_442", "FILLER_119_444", "FILLER_119_446", "FILLER_120_329", "FILLER_120_331", "FILLER_120_333", "FILLER_120_335", "FILLER_120_342", "FILLER_120_344", "FILLER_120_346", "FILLER_120_348", "FILLER_120_350", "FILLER_120_352", "FILLER_120_354", "FILLER_120_356", "FILLER_120_358", "FILLER_120_360", "FILLER_120_362", "FILLER_120_364", "FILLER_120_366", "FILLER_121_302", "FILLER_121_304", "FILLER_121_306", "FILLER_121_308", "FILLER_121_310", "FILLER_121_312", "FILLER_121_326", "FILLER_121_328", "FILLER_121_330", "FILLER_121_332", "FILLER_121_339", "FILLER_121_341", "FILLER_121_343", "FILLER_121_345", "FILLER_121_347", "FILLER_121_349", "FILLER_121_351", "FILLER_121_353", "FILLER_121_355", "FILLER_121_357", "FILLER_121_359", "FILLER_121_361", "FILLER_121_363", "FILLER_121_365", "FILLER_121_367", "FILLER_122_313", "FILLER_122_315", "FILLER_122_317", "FILLER_122_319", "FILLER_122_321", "FILLER_122_323", "FILLER_122_330", "FILLER_122_332", "FILLER_122_334", "FILLER_122_336", "FILLER_122_338", "FILLER_122_340", "FILLER_122_342", "FILLER_122_349", "FILLER_122_351", "FILLER_122_353", "FILLER_123_298", "FILLER_123_300", "FILLER_123_302", "FILLER_123_304", "FILLER_123_367", "FILLER_123_369", "FILLER_123_371", "FILLER_124_324", "FILLER_124_326", "FILLER_124_328", "FILLER_124_330", "FILLER_124_338", "FILLER_124_340", "FILLER_124_342", "FILLER_124_344", "FILLER_124_346", "FILLER_124_348", "FILLER_124_350", "FILLER_124_352", "FILLER_124_354", "FILLER_124_356", "FILLER_124_358", "FILLER_124_360", "FILLER_124_362", "FILLER_124_364", "FILLER_124_366", "FILLER_124_368", "FILLER_124_370", "FILLER_124_372", "FILLER_124_374", "FILLER_124_376", "FILLER_124_378", "FILLER_124_380", "FILLER_125_302", "FILLER_125_304", "FILLER_125_306", "FILLER_125_308", "FILLER_125_310", "FILLER_125_312", "FILLER_125_314", "FILLER_125_316", "FILLER_126_338", "FILLER_126_340", "FILLER_127_331", "FILLER_127_333", "FILLER_127_335", "FILLER_127_362", "FILLER_127_364", "FILLER_127_366", "FILLER_127_368", "FILLER_127_370", "FILLER_127_372", "FILLER_128_343", "FILLER_128_345", "FILLER_128_347", "FILLER_128_349", "FILLER_128_351", "FILLER_128_353", "FILLER_128_355", "FILLER_128_357", "FILLER_128_359", "FILLER_128_361", "FILLER_130_336", "FILLER_130_338", "FILLER_130_340", "FILLER_134_1107", "FILLER_134_1109", "FILLER_134_1111", "FILLER_134_1113", "FILLER_134_1115", "FILLER_134_1117", "FILLER_134_1119", "FILLER_134_1121", "FILLER_134_1123", "FILLER_134_1125", "FILLER_137_926", "FILLER_137_928", "FILLER_137_930", "FILLER_137_932", "FILLER_137_934", "FILLER_137_936", "FILLER_137_938", "FILLER_137_940", "FILLER_137_942", "FILLER_137_944", "FILLER_137_971", "FILLER_137_973", "FILLER_137_975", "FILLER_137_977", "FILLER_137_979", "FILLER_137_981", "FILLER_138_973", "FILLER_138_975", "FILLER_138_977", "FILLER_138_979", "FILLER_139_347", "FILLER_139_349", "FILLER_139_351", "FILLER_139_353", "FILLER_139_355", "FILLER_139_357", "FILLER_139_359", "FILLER_139_361", "FILLER_139_363", "FILLER_139_365", "FILLER_140_969", "FILLER_140_971", "FILLER_140_973", "FILLER_140_975", "FILLER_141_976", "FILLER_141_978", "FILLER_141_980", "FILLER_141_982", "FILLER_141_984", "FILLER_141_986", "FILLER_142_955", "FILLER_142_957", "FILLER_142_959", "FILLER_142_961", "FILLER_142_963", "FILLER_144_210", "FILLER_144_212", "FILLER_144_214", "FILLER_144_216", "FILLER_144_218", "FILLER_144_220", "FILLER_144_222", "FILLER_144_224", "FILLER_144_226", "FILLER_144_228", "FILLER_144_951", "FILLER_144_953", "FILLER_144_955", "FILLER_144_957", "FILLER_144_968", "FILLER_144_970", "FILLER_144_972", "FILLER_144_974", "FILLER_144_976", "FILLER_145_1001", "FILLER_145_1003", "FILLER_145_1005", "FILLER_145_1007", "FILLER_145_1009", "FILLER_145_1011", "FILLER_145_1013", "FILLER_145_936", "FILLER_145_938", "FILLER_145_940", "FILLER_145_942", "FILLER_145_975", "FILLER_145_977", "FILLER_145_979", "FILLER_145_981", "FILLER_145_983", "FILLER_145_985", "FILLER_145_987", "FILLER_145_989", "FILLER_145_991", "FILLER_145_993", "FILLER_145_995", "FILLER_145_997", "FILLER_145_999", "FILLER_146_984", "FILLER_146_986", "FILLER_147_1002", "FILLER_147_1004", "FILLER_147_1006", "FILLER_147_1008", "FILLER_147_1010", "FILLER_147_1012", "FILLER_147_1102", "FILLER_147_1104", "FILLER_147_1106", "FILLER_147_1108", "FILLER_147_1110", "FILLER_147_1112", "FILLER_147_1114", "FILLER_147_1116", "FILLER_147_1118", "FILLER_147_1120", "FILLER_147_928", "FILLER_147_930", "FILLER_147_932", "FILLER_147_934", "FILLER_147_936", "FILLER_147_938", "FILLER_147_940", "FILLER_147_942", "FILLER_147_944", "FILLER_147_946", "FILLER_147_948", "FILLER_147_950", "FILLER_147_952", "FILLER_147_954", "FILLER_147_956", "FILLER_147_958", "FILLER_147_971", "FILLER_147_973", "FILLER_147_975", "FILLER_148_966", "FILLER_148_968", "FILLER_148_970", "FILLER_148_972", "FILLER_148_979", "FILLER_148_981", "FILLER_149_1000", "FILLER_149_1002", "FILLER_149_1004", "FILLER_149_1006", "FILLER_149_1008", "FILLER_149_1010", "FILLER_149_1012", "FILLER_149_1014", "FILLER_149_1016", "FILLER_149_1018", "FILLER_149_1020", "FILLER_149_1022", "FILLER_149_980", "FILLER_149_982", "FILLER_149_984", "FILLER_149_986", "FILLER_149_988", "FILLER_149_990", "FILLER_149_992", "FILLER_149_994", "FILLER_149_996", "FILLER_149_998", "FILLER_150_976", "FILLER_150_978", "FILLER_150_980", "FILLER_152_973", "FILLER_152_975", "FILLER_152_977", "FILLER_152_979", "FILLER_152_981", "FILLER_152_983", "FILLER_152_985", "FILLER_152_987", "FILLER_152_989", "FILLER_152_991", "FILLER_153_949", "FILLER_153_951", "FILLER_153_953", "FILLER_153_955", "FILLER_153_957", "FILLER_153_959", "FILLER_153_961", "FILLER_153_963", "FILLER_153_965", "FILLER_153_967", "FILLER_153_969", "FILLER_154_884", "FILLER_154_886", "FILLER_154_888", "FILLER_154_890", "FILLER_154_892", "FILLER_154_894", "FILLER_154_896", "FILLER_154_898", "FILLER_154_900", "FILLER_154_902", "FILLER_154_904", "FILLER_154_966", "FILLER_154_968", "FILLER_154_970", "FILLER_154_972", "FILLER_154_974", "FILLER_166_522", "FILLER_166_524", "FILLER_166_526", "FILLER_166_528", "FILLER_166_530", "FILLER_166_532", "FILLER_166_534", "FILLER_166_536", "FILLER_166_538", "FILLER_166_540", "FILLER_166_653", "FILLER_166_655", "FILLER_166_657", "FILLER_166_659", "FILLER_166_661", "FILLER_166_663", "FILLER_166_665", "FILLER_166_667", "FILLER_166_669", "FILLER_166_671", "FILLER_174_1014", "FILLER_174_1016", "FILLER_174_1018", "FILLER_174_1020", "FILLER_174_1022", "FILLER_174_1024", "FILLER_174_1026", "FILLER_174_1028", "FILLER_174_1030", "FILLER_174_1032", "FILLER_177_463", "FILLER_177_465", "FILLER_177_467", "FILLER_177_469", "FILLER_177_471", "FILLER_177_473", "FILLER_177_475", "FILLER_177_477", "FILLER_177_479", "FILLER_177_481", "FILLER_177_483", "FILLER_184_552", "FILLER_184_554", "FILLER_184_556", "FILLER_184_558", "FILLER_184_560", "FILLER_184_562", "FILLER_184_564", "FILLER_184_566", "FILLER_184_568", "FILLER_184_570", "FILLER_184_572", "FILLER_185_547", "FILLER_185_549", "FILLER_185_551", "FILLER_185_553", "FILLER_185_555", "FILLER_186_574", "FILLER_186_576", "FILLER_186_578", "FILLER_186_580", "FILLER_187_547", "FILLER_187_549", "FILLER_187_551", "FILLER_187_553", "FILLER_187_555", "FILLER_187_557", "FILLER_188_532", "FILLER_188_534", "FILLER_188_536", "FILLER_188_538", "FILLER_188_540", "FILLER_188_542", "FILLER_188_544", "FILLER_188_580", "FILLER_188_582", "FILLER_188_584", "FILLER_188_586", "FILLER_188_588", "FILLER_188_590", "FILLER_188_592", "FILLER_189_563", "FILLER_189_565", "FILLER_189_567", "FILLER_189_569", "FILLER_189_571", "FILLER_189_667", "FILLER_189_669", "FILLER_189_671", "FILLER_189_673", "FILLER_189_675", "FILLER_189_677", "FILLER_189_679", "FILLER_189_681", "FILLER_189_683", "FILLER_189_685", "FILLER_190_568", "FILLER_190_570", "FILLER_190_572", "FILLER_190_574", "FILLER_191_511", "FILLER_191_513", "FILLER_191_515", "FILLER_191_517", "FILLER_191_519", "FILLER_191_521", "FILLER_191_523", "FILLER_191_525", "FILLER_191_527", "FILLER_191_529", "FILLER_191_531", "FILLER_191_533", "FILLER_191_535", "FILLER_191_537", "FILLER_191_539", "FILLER_191_541", "FILLER_191_543", "FILLER_191_545", "FILLER_191_547", "FILLER_191_549", "FILLER_191_551", "FILLER_191_558", "FILLER_191_560", "FILLER_191_562", "FILLER_191_564", "FILLER_191_566", "FILLER_191_568", "FILLER_191_570", "FILLER_191_572", "FILLER_191_574", "FILLER_191_576", "FILLER_191_578", "FILLER_191_580", "FILLER_191_582", "FILLER_191_584", "FILLER_191_586", "FILLER_191_588", "FILLER_191_590", "FILLER_191_592", "FILLER_191_594", "FILLER_191_596", "FILLER_191_598", "FILLER_191_606", "FILLER_191_608", "FILLER_191_610", "FILLER_191_612", "FILLER_191_614", "FILLER_191_616", "FILLER_192_521", "FILLER_192_523", "FILLER_192_525", "FILLER_192_527", "FILLER_192_529", "FILLER_192_531", "FILLER_192_533", "FILLER_192_566", "FILLER_192_568", "FILLER_192_570", "FILLER_193_541", "FILLER_193_543", "FILLER_193_545", "FILLER_193_547", "FILLER_193_549", "FILLER_193_551", "FILLER_195_560", "FILLER_195_562", "FILLER_195_564", "FILLER_195_566", "FILLER_195_568", "FILLER_195_570", "FILLER_195_587", "FILLER_195_589", "FILLER_195_591", "FILLER_195_593", "FILLER_195_595", "FILLER_195_597", "FILLER_195_599", "FILLER_195_601", "FILLER_195_603", "FILLER_195_605", "FILLER_196_533", "FILLER_196_535", "FILLER_196_537", "FILLER_196_539", "FILLER_196_541", "FILLER_196_543", "FILLER_196_545", "FILLER_196_547", "FILLER_196_549", "FILLER_196_551", "FILLER_196_553", "FILLER_196_555", "FILLER_196_557", "FILLER_196_565", "FILLER_196_567", "FILLER_196_569", "FILLER_200_1135", "FILLER_200_1137", "FILLER_200_1139", "FILLER_200_1141", "FILLER_200_1143", "FILLER_200_1145", "FILLER_200_1147", "FILLER_200_1149", "FILLER_200_1151", "FILLER_200_1153", "FILLER_208_1001", "FILLER_208_1003", "FILLER_208_1005", "FILLER_208_1007", "FILLER_208_987", "FILLER_208_989", "FILLER_208_991", "FILLER_208_993", "FILLER_208_995", "FILLER_208_997", "FILLER_208_999", "FILLER_215_1080", "FILLER_215_1082", "FILLER_215_1084", "FILLER_217_1067", "FILLER_217_1069", "FILLER_217_1071", "FILLER_217_1073", "FILLER_217_1075", "FILLER_217_1077", "FILLER_218_1067", "FILLER_218_1069", "FILLER_218_1071", "FILLER_219_1048", "FILLER_219_1050", "FILLER_219_1052", "FILLER_219_1054", "FILLER_219_1099", "FILLER_219_1101", "FILLER_219_1103", "FILLER_220_1024", "FILLER_220_1026", "FILLER_220_1028", "FILLER_220_1030", "FILLER_220_1032", "FILLER_220_1034", "FILLER_220_1036", "FILLER_220_1049", "FILLER_220_1051", "FILLER_220_1053", "FILLER_220_1055", "FILLER_220_1077", "FILLER_220_1079", "FILLER_220_1081", "FILLER_220_1083", "FILLER_220_1085", "FILLER_220_1087", "FILLER_220_1089", "FILLER_220_1091", "FILLER_220_1093", "FILLER_220_1100", "FILLER_220_1102", "FILLER_220_1104", "FILLER_220_1106", "FILLER_220_1108", "FILLER_220_1110", "FILLER_220_1112", "FILLER_220_1120", "FILLER_220_1122", "FILLER_220_1124", "FILLER_220_1126", "FILLER_220_1128", "FILLER_220_1130", "FILLER_220_821", "FILLER_220_823", "FILLER_220_825", "FILLER_220_827", "FILLER_220_829", "FILLER_220_831", "FILLER_220_833", "FILLER_220_835", "FILLER_220_837", "FILLER_220_839", "FILLER_220_841", "FILLER_221_1041", "FILLER_221_1043", "FILLER_221_1045", "FILLER_221_1047", "FILLER_221_1049", "FILLER_221_1056", "FILLER_221_1058", "FILLER_221_1060", "FILLER_221_1086", "FILLER_221_1088", "FILLER_221_1111", "FILLER_221_1113", "FILLER_221_1115", "FILLER_221_1117", "FILLER_222_1042", "FILLER_222_1044", "FILLER_222_1046", "FILLER_222_1048", "FILLER_222_1050", "FILLER_222_1052", "FILLER_222_1054", "FILLER_222_1060", "FILLER_222_1062", "FILLER_222_1064", "FILLER_222_1066", "FILLER_222_1084", "FILLER_222_1086", "FILLER_223_1056", "FILLER_223_1058", "FILLER_223_1060", "FILLER_223_1062", "FILLER_223_1068", "FILLER_223_1070", "FILLER_223_1072", "FILLER_223_1074", "FILLER_223_1083", "FILLER_223_1085", "FILLER_223_1087", "FILLER_223_1089", "FILLER_223_1091", "FILLER_223_1093", "FILLER_223_1095", "FILLER_223_1097", "FILLER_223_1099", "FILLER_223_1101", "FILLER_223_1103", "FILLER_224_1046", "FILLER_224_1048", "FILLER_224_1050", "FILLER_224_1052", "FILLER_224_1060", "FILLER_224_1062", "FILLER_224_1064", "FILLER_224_1066", "FILLER_224_1068", "FILLER_224_1070", "FILLER_224_1072", "FILLER_224_586", "FILLER_224_588", "FILLER_224_590", "FILLER_224_592", "FILLER_224_594", "FILLER_224_596", "FILLER_224_598", "FILLER_224_600", "FILLER_224_602", "FILLER_224_604", "FILLER_225_1057", "FILLER_225_1059", "FILLER_225_1061", "FILLER_225_1071", "FILLER_225_1073", "FILLER_225_1075", "FILLER_225_1077", "FILLER_225_1079", "FILLER_225_1081", "FILLER_226_1078", "FILLER_226_1080", "FILLER_226_1082", "FILLER_226_1093", "FILLER_226_1095", "FILLER_226_1097", "FILLER_227_1091", "FILLER_227_1093", "FILLER_227_1095", "FILLER_227_1097", "FILLER_228_1056", "FILLER_228_1058", "FILLER_228_1060", "FILLER_228_1062", "FILLER_228_1064", "FILLER_228_1066", "FILLER_229_1067", "FILLER_229_1069", "FILLER_229_1071", "FILLER_229_1073", "FILLER_229_1075", "FILLER_229_1085", "FILLER_229_1087", "FILLER_229_1089", "FILLER_229_1091", "FILLER_233_1196", "FILLER_233_1198", "FILLER_233_1200", "FILLER_233_1202", "FILLER_233_1204", "FILLER_233_1206", "FILLER_233_1208", "FILLER_233_1210", "FILLER_233_1212", "FILLER_233_1214", "FILLER_246_936", "FILLER_246_938", "FILLER_246_940", "FILLER_246_942", "FILLER_246_944", "FILLER_246_946", "FILLER_246_948", "FILLER_246_950", "FILLER_246_952", "FILLER_246_954", "FILLER_247_1108", "FILLER_247_1110", "FILLER_247_1112", "FILLER_247_1114", "FILLER_247_1116", "FILLER_247_1118", "FILLER_247_1120", "FILLER_247_1122", "FILLER_247_1124", "FILLER_247_1126", "FILLER_98_288", "FILLER_98_290", "FILLER_98_292", "FILLER_98_294", "FILLER_98_296", "FILLER_98_298", "FILLER_98_300", "FILLER_98_302", "FILLER_98_304", "FILLER_98_306"]
reason = "the excepted cells are the fill cells that stood where a spare cell now stands, written by scripts/spare_frozen.py (make spare-frozen); every other released cell keeps its place"

# the bench builds the whole top, so the bank SRAM appears there
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lsi_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsi_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after global placement"

# lane port budgets, derived from the top's in the specification
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.4, 1.2666]
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.06, -0.06]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "bank_*", "gen_*", "cfg_*", "link_*", "evt_*", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.5333, 0.5333]
output_ns = [0.5333, 0.5333]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.4889, 0.4889]

[[timing.port]]
name = ["scan_in[2]", "scan_in[3]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
input_ns = [1.0, 1.0]
output_ns = [1.0, 1.0]

[[timing.port]]
name = "tx_fclk"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clock-domain crossings
# The synchronizers' own clears come from the lane's reset handshake (run_reg,
# the reset synchronizers' last stage) or from the registered core reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture.write_gray_reg", "u_rx_fifo.read_gray_reg"]
gated_by = ["u_rx_reset.run_reg", "u_rx_reset.u_lane_reset_sync.reset_stage2_reg"]
reason = "Gray write and read pointers of the Rx FIFO, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray_reg", "u_tx_launch.read_gray_reg", "u_regs.ctrl_reg[0]"]
gated_by = ["u_tx_reset.run_reg", "u_tx_reset.u_lane_reset_sync.reset_stage2_reg"]
reason = "Gray write and read pointers of the launch FIFO, and the lane enable, which crosses with the write pointer and is static while the lane runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset.request_reg", "u_rx_reset.run_reg", "u_rx_reset.u_echo_sync.sync_out_reg", "u_rx_reset.u_lane_reset_sync.reset_stage2_reg",
        "u_tx_reset.request_reg", "u_tx_reset.run_reg", "u_tx_reset.u_echo_sync.sync_out_reg", "u_tx_reset.u_lane_reset_sync.reset_stage2_reg"]
gated_by = ["u_rx_reset.u_lane_reset_sync.reset_stage2_reg", "u_tx_reset.u_lane_reset_sync.reset_stage2_reg", "core_rst_n_reg"]
reason = "request, echo, lane-half reset and run levels of the FIFO reset handshake, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_launch.clock_toggle_reg", "u_tx_launch.marker_toggle_reg", "u_tx_launch.underrun_toggle_reg"]
gated_by = ["core_rst_n_reg", "u_regs.restart_reg"]
reason = "toggles of the Tx clock watch, the launch marker and the underrun count, one change per several tx_clk cycles; the marker's bit position stays in core_clk, queued at the launch FIFO's write side"

[[crossing]]
scheme = "qualified"
from = ["u_rx_capture.word_reg"]
to = ["u_rx_fifo.word_reg"]
reason = "Rx FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.word_reg"]
to = ["u_tx_launch.tx_data_reg", "u_tx_launch.marker_toggle_reg"]
reason = "launch FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "u_rx_reset.request_reg"]
to = ["u_rx_reset.u_lane_reset_sync.reset_meta_reg", "u_rx_reset.u_lane_reset_sync.reset_sync_reg", "u_rx_reset.u_pin_reset_sync.reset_meta_reg", "u_rx_reset.u_pin_reset_sync.reset_sync_reg"]
reason = "the Rx PHY reset and the core's request clear the lane half's and the core's reset synchronizers at once"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "u_tx_reset.request_reg"]
to = ["u_tx_reset.u_lane_reset_sync.reset_meta_reg", "u_tx_reset.u_lane_reset_sync.reset_sync_reg", "u_tx_reset.u_pin_reset_sync.reset_meta_reg", "u_tx_reset.u_pin_reset_sync.reset_sync_reg"]
reason = "the Tx PHY reset and the core's request clear the lane half's and the core's reset synchronizers at once"
