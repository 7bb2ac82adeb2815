# written by make release-sums
# DEF 6_final.def, GDS jaufen_ifm.gds: md5 of the DEF, then flat shape count and checksum of each GDS layer
def 26f36fb8c3dd5c90afa10c72dc5657e3
top jaufen_ifm
dbu 0.001
layer 1/0 Activ.drawing 14338585 74f326f29fe24756e9d6dcd4a65ff03a150e321a
layer 1/22 Activ.filler 46932 821e56b4c7032fd097b7d53cec67fd6d5217bf41
layer 5/0 GatPoly.drawing 11133283 26d71ca7c31839edb8902d37004865fba9e27e0a
layer 5/22 GatPoly.filler 46932 2b863d5b0692f418d8137efa36f38a2191b350b8
layer 6/0 Cont.drawing 27298488 534fbc58d9f4338c5ffc1a322d57870f1bd3489a
layer 8/0 Metal1.drawing 23386951 b8cc5d4bea19cbdee7552d4b5b4779aea69d1a19
layer 8/2 Metal1.pin 1323600 7a143ebfd678e37f7743796186fc7fb7d79ae1b9
layer 8/22 Metal1.filler 143004 a26f3e9356505393b7567f66bf624bf289a1e6ed
layer 8/25 Metal1.text 889769 27b5d918ee9a3d2c79c1beb8a0cc70347a898b05
layer 8/29 Metal1.res 300 66cf0feab9dad120bbda0997e0893a96b7074cf4
layer 9/0 Passiv.drawing 92 d922077d2a3a93c1939a3ca6384238acdd2786c1
layer 10/0 Metal2.drawing 10228682 2715c8629988ab7cfb9f195794ab8dab0c431195
layer 10/2 Metal2.pin 9717595 f61414d707a16e810680c34da00ced673942edde
layer 10/22 Metal2.filler 161052 d89fc475760cbc0be6381497a113c77007d37f40
layer 10/25 Metal2.text 6259070 301c639447393aa605153fb7a51112dd10884086
layer 10/29 Metal2.res 1720800 ce8ca1fb2cabc723e9f5dea2c23124046037a633
layer 14/0 pSD.drawing 2791543 582002334b647edd810dd8db380356cbac26ecfa
layer 16/0 DigiBnd.drawing 1044844 00cc6320d6fb01956b1d7a829a61c368b79519e8
layer 19/0 Via1.drawing 9054507 a6111fd94bc615ee885f24790a040b7d7d8870a4
layer 25/0 SRAM.drawing 984960 8c9692a115c5c06178fbba4da2522cb3eb4a98f1
layer 28/0 SalBlock.drawing 44 b94341251a19fb57233ef74bf367106ff90a4c84
layer 29/0 Via2.drawing 4610276 b6ad6bd604d0507360ea45a749f2181c5b829616
layer 30/0 Metal3.drawing 3901248 b06a0f77e335c1cd49b98442ca4e83680154ab31
layer 30/2 Metal3.pin 4542144 4ed6ae881db6e349ebef90c8e694c1a76b43bcd2
layer 30/22 Metal3.filler 133197 02617dbd830422b0a5694dfcafc3ddf28dfbfd9d
layer 30/25 Metal3.text 2667456 c9fae6ef41f6e2bc5ab16f01d5f9c720a8b802c7
layer 30/29 Metal3.res 866496 9a279fabe3729799ca85d915661664034ae52a2d
layer 31/0 NWell.drawing 2272228 0238c6dee104be608669adfabdd0b89b11872220
layer 39/0 EdgeSeal.drawing 24 2867c9df4a3fcf832f5556bee15959f80785a0e3
layer 39/4 EdgeSeal.boundary 1 6c3acfef8497218e72c0eb8fe6bdae0ff6d4fa2b
layer 40/0 Substrate.drawing 2012 83cfce752a41d8f38456686cb28f5081f1ed65e4
layer 41/0 dfpad.drawing 84 b823b03dfe9cd046fbaa4784b8be24dee6aaa01a
layer 44/0 ThickGateOx.drawing 184 8e42e4820462ad508ac907fc45c5d630214fbc61
layer 49/0 Via3.drawing 2533557 11547c696c51673739324db0b8b930f5b9657219
layer 50/0 Metal4.drawing 396215 7086f155492d54c2edbb1553e952abecd873862c
layer 50/2 Metal4.pin 3696 61a1217294e3f5ff723f169187f64586cc294df6
layer 50/22 Metal4.filler 130019 3ef84717cb969a677a914f5aae00be9bc6f93c16
layer 50/25 Metal4.text 3696 9516fa9f0c521e964533572dcd0f31b30d9df77f
layer 63/0 TEXT.drawing 10447665 6705611db43cec600ec0e9df9c1c17112206dbd5
layer 66/0 Via4.drawing 862563 b15a293ce5477da970f64edf00f6687ebc260cc2
layer 67/0 Metal5.drawing 59635 846c8cd437555e851bbd5b7deb83f147d3857727
layer 67/2 Metal5.pin 2576 3520a46ba50dafa61f8d8c408f716931fd46c63e
layer 67/22 Metal5.filler 90450 7adb8cf04b2b3f6ca7bf35476cd0985a135d05af
layer 67/25 Metal5.text 2576 d670fac2374039ec6973db1fb21ad50c4b9c8ccf
layer 99/31 Recog.diode 485 2e19c1b834e8cfa1727386dcce30e059095630c3
layer 111/0 EXTBlock.drawing 44 50d3c373f4caedcd496867a80c2ce2c55d2b9674
layer 125/0 TopVia1.drawing 341348 89c823a6995215af1d2d69f19d72684c7fd30bb7
layer 126/0 TopMetal1.drawing 15011 d2ed70e307d7393925464a4b39af12f4fba53811
layer 126/2 TopMetal1.pin 2576 3520a46ba50dafa61f8d8c408f716931fd46c63e
layer 126/22 TopMetal1.filler 24958 19ec41f8c3150648c1320b443b0e06991cfa63e8
layer 126/25 TopMetal1.text 2576 91683fe8bd69c4507ae27b3182f16e4a8e94328f
layer 133/0 TopVia2.drawing 146528 588ad982e90e057bc08df5e1474114b6c49f174e
layer 134/0 TopMetal2.drawing 2544 43b99c75b6683c6b8358068866257d4775f73eda
layer 134/2 TopMetal2.pin 1992 f4551de14db8fbc724e06e4e6b2835f8348290f3
layer 134/22 TopMetal2.filler 34602 e2997e9b65f6edaa3f4cfc4fbf5bf11e157a24e3
layer 134/25 TopMetal2.text 1992 c2b0748cdd23ef4adfdb433ed717afa5bf60c004
layer 189/4 prBoundary.boundary 353095 04e1046860fcdc54e3ca7abcbf3042e739f38c6d
