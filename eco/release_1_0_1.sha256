# SHA-256 of the release 1.0.1 files that closing run 4 built at commit 2d05aba
ce7272f998b10f9da79325ac6f131f3f508249d5ac962754a5c687cd4620a203  build/synth/shp_part/synth.v
bbd15e4b765e90bf370c5ae653683e463498cc525d591620cea552b908a8d447  build/synth/shp_top/synth.v
1adb4098940dfd5f8fc17aaa89745bd3276924facea5307e3e262e81482e5c70  build/part/final.def
edaa78bb6f0d27749fffdeb6d94ba4467f2f0e1b1b78e5e7fd750b33a63ab37e  build/part/final.gds
a5e7ed96bd518b6f042d5de5e17b0ae3f5f8b04443081e02ba8d0e52e29dc91e  build/top/final.def
15bc3de9ddb9a5131cec92495426affb183735b09b30ff717089e2927c3b72a4  build/top/final.gds
