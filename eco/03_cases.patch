ECO 1: cases regenerated with the result sequence number, and the wrap run

--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -118,6 +118,10 @@
                                            the clamped flag low.
 ``idle``          2    reset values        Two macroblocks before the bench idles.
 ``rate_1080p15``  6    reset values        Offered one every 1,120 cycles.
+``sequence_wrap`` 1    1 (0001, random)    A macroblock without its left neighbour,
+                                           which the testbench sends 257 times in a
+                                           row, so that the result sequence number
+                                           wraps from 255 to 0.
 ================= ==== =================== ===========================================
 
 The lambda tables are ramp (5 QP, at most 255), large (255 - QP), small
@@ -136,6 +140,13 @@
 contain all 16 combinations of the availability flags, all 16 mode masks, every
 rule of vector prediction that each partition can reach, ties between
 candidates won by an index above 0, tied mode costs and saturated residues.
-With the committed seeds, 11.1% of all candidate residues and 7.2% of the
-winning candidates' residues saturate at +/-31, and 73.4% of the winning
+With the committed seeds, 11.1% of all candidate residues and 7.1% of the
+winning candidates' residues saturate at +/-31, and 73.3% of the winning
 candidates' residues lie within +/-8.
+
+The sequence number of every expected result is checked too. It must start
+again at 0 after each core reset and count on across a ring reset, and the
+runs must hold a core reset and a ring reset that each follow a result with a
+non-zero number. A run that the testbench replays must
+have no core reset, and a second pass of it must give the results of the
+first, apart from the sequence number, which is raised by the run's length.
--- a/tests/cases/config_update/res.hex
+++ b/tests/cases/config_update/res.hex
@@ -4,16 +4,16 @@
 000000f840ff840f
 006a48403c13fe70
 006fdf06fdf1ffff
-00000006fdf06fdf
+00000106fdf06fdf
 07fffc2cf4143cb0
 0f9fdff9fdf01dde
-000000f9fdff9fdf
+000002f9fdff9fdf
 00316bffffffffc3
 0f6ff7f77f700bdc
-000000f77f7f6ff7
+000003f77f7f6ff7
 0031abfffe0e18d3
 0fb01bfb01c0085a
-000000fbc1ffb01b
+000004fbc1ffb01b
 002d9816cdffffe1
 0f93e6f93e600b66
-000000f83f2f83f2
+000005f83f2f83f2
--- a/tests/cases/core_reset/res.hex
+++ b/tests/cases/core_reset/res.hex
@@ -4,28 +4,28 @@
 000000fe41bfe41b
 00b1a0519c1910f0
 0fac2dfac2d02f8a
-000000fac2dfac2d
+000001fac2dfac2d
 0070903634282ef1
 0fc017fc01701ff0
 000000fc015fc015
 0032a820700864f0
 005c2305c23012d0
-00000005c2305c23
+00000105c2305c23
 07fffc4970109eb0
 0054250542501f3e
 0000000542505425
 07fffc31100c94b0
 0014250142501a38
-0000000142501425
+0000010142501425
 0024280ba805d0f0
 0fdc15fdc1500652
 000000fdc15fdc15
 007d58442c1712f0
 0fa014fa01402684
-000000fa014fa014
+000001fa014fa014
 0013a809d42824f1
 0010240102400a8e
 0000000102401024
 0055d02f201c14f2
 0004170041701c76
-0000000041700417
+0000010041700417
--- a/tests/cases/edges/res.hex
+++ b/tests/cases/edges/res.hex
@@ -4,28 +4,28 @@
 000000ef36cef36c
 0044d831301064f4
 0ef094ef09402094
-000000ef094ef094
+000001ef094ef094
 00e71858d42de6f5
 01136c1136c03c30
-0000001136c1136c
+0000021136c1136c
 009c604e3015c0f4
 011094110940290a
-0000001109411094
+0000031109411094
 0048582c780a82f0
 0013940139401264
-0000000139401394
+0000040139401394
 0072504160169ef0
 0f1ff5f1ff501d2a
-000000f1ff5f1ff5
+000005f1ff5f1ff5
 01428884a03532f0
 0fdc7bfdc7b04492
-000000fdc7bfdc7b
+000006fdc7bfdc7b
 00c5606f102778f0
 00f4070f40702c96
-0000000f4070f407
+0000070f4070f407
 0157b0b61043c2f4
 00036c0036c0a232
-0000000036c0036c
+0000080036c0036c
 0112986e3c1e2ef0
 00009400094062f2
-0000000009400094
+0000090009400094
--- a/tests/cases/idle/res.hex
+++ b/tests/cases/idle/res.hex
@@ -4,4 +4,4 @@
 000000fcfe1fc7e3
 002210105408daf3
 008022090200080e
-0000000741c07c1d
+0000010741c07c1d
--- a/tests/cases/masks/res.hex
+++ b/tests/cases/masks/res.hex
@@ -4,28 +4,28 @@
 00000008fe708fed
 07fffc6505ffff21
 0f9c23f9c231ffff
-000000f841df841d
+000001f841df841d
 00b573ffffffff42
 0fdbfffbc011ffff
-000000fdbfffbc01
+000002fdbfffbc01
 07fffffffe12f610
 0fdfeffdfef1ffff
-000000fdfeffdfef
+000003fdfeffdfef
 07fffffffe049010
 007002070021ffff
-0000000700207002
+0000040700207002
 00939834781806f0
 0087f8087f801fae
-000000087f8087f8
+000005087f8087f8
 00c8486901ffff62
 0f67fbf3bec1ffff
-000000f67fbf3bec
+000006f67fbf3bec
 07fffffffe2b4c90
 0fbfe7fbfe702e98
-000000fbfe7fbfe7
+000007fbfe7fbfe7
 00113bfffe044e50
 0fdfe7fdfe71ffff
-000000fdfe7fdfe7
+000008fdfe7fdfe7
 07fffc8045ffffa3
 0060230602003532
-0000000602306020
+0000090602306020
--- a/tests/cases/rate_1080p15/res.hex
+++ b/tests/cases/rate_1080p15/res.hex
@@ -4,16 +4,16 @@
 000000fe003fe003
 008be046d42bb6f3
 00301c014100107e
-000000034150441d
+000001034150441d
 0086e0435421b4f3
 0fdff900ff1017b8
-000000fd3ecfe7eb
+000002fd3ecfe7eb
 00466014fc0a48f3
 0fe3d8fefdd0099a
-000000fe3d2fe3d9
+000003fe3d2fe3d9
 001a300d180660f0
 000c2300c230067c
-00000000c2300c23
+00000400c2300c23
 004a28141409c2f0
 0033e4033e401268
-000000033e4033e4
+000005033e4033e4
--- a/tests/cases/ring_reset/res.hex
+++ b/tests/cases/ring_reset/res.hex
@@ -4,16 +4,16 @@
 00000003c0003c00
 006d783e001ae0f0
 009c0309c030228e
-00000009c0309c03
+00000109c0309c03
 005858308c08aaf0
 001fe801fe801398
-00000001fe801fe8
+00000201fe801fe8
 005a803c6c1a24f2
 0033e102fdd018a0
-000000033e102fdd
+000003033e102fdd
 006c6836e80fa2f0
 007c1907c190152a
-00000007c1907c19
+00000407c1907c19
 007ff8415c19be70
 005feb05feb1ffff
-00000005feb05feb
+00000505feb05feb
--- a/tests/cases/sequence_wrap/config.hex
+++ b/tests/cases/sequence_wrap/config.hex
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py, do not edit
+370c8de270265bbe14c2f3f62da447ae6879989274207464901a1a200e0836dd610d58494b920727bcf4c84a89b63668df4854d31
--- a/tests/cases/sequence_wrap/cur.hex
+++ b/tests/cases/sequence_wrap/cur.hex
@@ -0,0 +1,65 @@
+// generated by model/gen_cases.py, do not edit
+7875706c
+88857e79
+9191928e
+94949391
+7d777571
+88858280
+9591928d
+98979596
+7c787875
+87848380
+94938f8b
+9f9a9795
+7e7b7b7a
+87818181
+9493918b
+a69f9f98
+82817e7b
+8681817f
+96939090
+aba49f9a
+82808081
+85818183
+9b928d8f
+b3aaa69d
+8581837f
+87868684
+98948f8e
+b2afa5a0
+83827d7b
+87858581
+9a969390
+b0aaa5a2
+807f797c
+85848282
+85807d78
+938e8c88
+7e7a7777
+87877f7f
+8683807a
+92908c87
+7e7b7473
+8782847c
+84847f7d
+918d8c87
+79757570
+8985827e
+8485807f
+8b8b8987
+79746e6e
+8a87827e
+8681827e
+8b888585
+76726a69
+8d87807a
+7e81827d
+7f828381
+76706f6b
+8d87807b
+7d7c827e
+7b7c7d7e
+7b757170
+8d86827e
+7a7d817e
+72717777
--- a/tests/cases/sequence_wrap/desc.hex
+++ b/tests/cases/sequence_wrap/desc.hex
@@ -0,0 +1,5 @@
+// generated by model/gen_cases.py, do not edit
+01d02101a0370e27
+060700503a01401b
+0a08070909080706
+0908070807070809
--- a/tests/cases/sequence_wrap/meta.hex
+++ b/tests/cases/sequence_wrap/meta.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py, do not edit
+00000001
+00000001
+00000000
--- a/tests/cases/sequence_wrap/prd.hex
+++ b/tests/cases/sequence_wrap/prd.hex
@@ -0,0 +1,65 @@
+// generated by model/gen_cases.py, do not edit
+726e6a67
+74726e6d
+78767371
+7b787775
+7d7c7a79
+80807f7e
+82828280
+81807e7d
+7f7d7b7b
+7e7b7977
+7c797675
+7a777472
+7975706f
+78736d6b
+77726c6a
+7975706e
+817d7976
+817e7b78
+82807d7a
+82807e7c
+8382807f
+83838280
+83838382
+85838382
+86848281
+8685827f
+8785817f
+8885827e
+8985817d
+8a85817c
+8b86807c
+8b87837d
+85858685
+88888785
+8a898784
+8d8b8684
+918c8884
+948e8884
+96908984
+96908a85
+96908b87
+96918c89
+96928e8a
+9593908c
+9593918d
+9694928f
+95939290
+91919190
+85858585
+8c8b8a89
+9492908e
+9b989591
+a39e9a95
+aba5a09a
+b0aaa49c
+ada7a19c
+aaa6a19c
+a8a39f9b
+a6a29e9a
+a4a09d99
+a09e9b98
+9e9c9b98
+9b9a9897
+93929391
--- a/tests/cases/sequence_wrap/res.hex
+++ b/tests/cases/sequence_wrap/res.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py, do not edit
+07fffffffe10b410
+00641f0641f1ffff
+0000000641f0641f
--- a/tests/cases/sequence_wrap/win.hex
+++ b/tests/cases/sequence_wrap/win.hex
@@ -0,0 +1,337 @@
+// generated by model/gen_cases.py, do not edit
+7874716d6966625f616466696b6e7073
+b1aba6a19b958f8a88868483817f7d7b
+7074787d8084888c92979ca2a7acb1b7
+6e6c6a68676563616264656768696b6c
+887f776e665d544b5054595e62676b70
+7774716e6b696663696e747a80858b91
+7875716d6966615e5f6163646667696a
+aca7a39f9a96918d8b89878583807e7c
+72777b8084888d9195999da1a4a8acb0
+72706d6c6a676563646667686a6b6d6e
+837c756e67615a53575b6064686c7074
+74726f6c69666360666b70757a80858a
+7975716d6965615d5e5e5f6060616162
+a6a3a09d9a9794918e8c89878482807e
+74797e83888d9297999c9ea0a2a5a7a9
+7673716f6d6a68666768696a6c6d6e6f
+7e7a746f6a65605b5f6266696d717478
+726f6d6a6764615e63676c71767a7f84
+7a76726d6965615d5c5c5b5b5b5a5a5a
+a09f9d9b99979693918e8c898684817e
+767b81868b91969c9d9e9e9fa0a1a1a2
+7a777572706d6b68696a6b6c6e6e7070
+7a7673706c69666366696c6f7376797c
+706d6a6764615e5c6064686c7075797d
+7b77726e6965605c5a59585655545351
+9b9a9a999898979794918e8b88868280
+787e848a90959ca1a1a09f9f9e9d9c9b
+7d7b787673706e6b6c6d6e6e6f707172
+757372716f6d6c6a6d707376787b7e80
+6d6b6765625f5c5a5d6064686c6f7377
+7c77726e6964605b59565452504d4b49
+959696979899999a9794918d8a878481
+7a80878d939aa0a6a4a2a09e9b999795
+827f7c797673706d6e6f707071727374
+70717171717172727477797b7e808285
+6b686563605d5a575a5d6063666a6d70
+7d78736e69645f5a5754514d4a474441
+9091949597999b9d9a96938f8c898582
+7c838991979ea5aca8a4a19d9995928e
+8582807c797673707071717273737475
+6b6e70717476787a7c7e7f8183858789
+696663605d5a5854575a5c5f6264676a
+7e78746e69645f5a55514d4945413d38
+8a8d9093979a9da09d9995918e8a8783
+7d858c949ba3aab1aca6a19c97918c87
+8a8683807c7976727374747475757676
+676a6e72767a7e8283848687898a8b8d
+6663605e5b5855525456585b5d5f6063
+7e79746f69645f59544f4a453f3a3530
+85898e92969b9fa4a09c9894908c8884
+80878f979fa7afb6afa9a29b948e8780
+8d8a86837f7c78757576767677777778
+62686d73797e84898a8b8c8d8e8f9091
+64615e5c585553505153555657595b5c
+7e79736f69645e5955514c48433f3b37
+898c8f9295979a9e9a9794918d8a8783
+828990979ea5acb3aea8a29c97918b86
+8e8b87837f7b78747576767778797a7b
+63686d73787c818788898b8c8e909192
+62605e5c5b595755565759595b5c5d5e
+7e78736e69645f5956524e4b4744403d
+8d8f9092939496989592908e8b888683
+858b91979da4aab0aba7a29e9994908b
+8f8b87837f7b7773747577787a7b7d7e
+64696d72777b7f8486888a8c8e8f9193
+605f5e5e5d5c5b5a5b5c5c5d5e5e5f60
+7d78736e69645f5a5754514f4b494643
+9191929192929292908e8c8a88868482
+878c91979ca2a7aca9a6a29f9b989491
+908c87837f7a7672737577797b7d7f81
+666a6e7176797d818486898b8e909295
+5e5f5f5f5f5f5f5f6060606161616262
+7d78736e69645f5a58565452504e4c4a
+95949391908f8e8c8b8a888786848382
+898e92979ca0a4a9a7a4a2a09e9b9997
+918c88837e7a75707376787a7d808285
+676b6e7175787b7f8184878a8d909396
+5d5e5f60626364656564646464646464
+7c77736e68645f5a5958565554525150
+9a9794918f8c89868685848483828181
+8c8f93979b9ea2a6a5a3a2a1a09f9e9d
+928d88837e7974707275797b7f828488
+696b6e717476797c7f83868a8d919497
+5b5d5f616366686a6a69696867676666
+7c77726e68645f5a5a59595858585757
+9d9a95918d8984808080818180808080
+8e9194979a9da0a3a3a3a2a2a2a2a2a2
+938e89837e79746e7275797c8084878b
+696c6e70727577797d8185898d909498
+595c606366696c6f6e6d6c6b6a696868
+7b76726d68645f5a5b5b5b5b5c5c5d5d
+a29c97918b86807a7b7c7d7d7e7f7f80
+90939497999b9d9fa0a2a2a3a5a6a6a8
+948f89837e78726d7175797d82868a8e
+6b6d6e70717375777b7f84888d919599
+575c6064686c70757372706f6d6c6b6a
+7b76726d68645f5b5c5d5e5f60616263
+a69f98918a837c757677797a7b7c7e7f
+9394959798999b9c9ea0a3a5a7a9abad
+958f89847d78726c71757a7f83888d91
+6c6d6e7071727374797e83888c91969b
+565b60656a70747a78767473716f6d6b
+7d7975716d6965616161626262626363
+a29b948d867e7770737477797a7d7f81
+8c8e8f9192949596999b9da0a2a4a7a9
+918c87837d79746f73767a7d8084878b
+70717273747576787b7f83868a8e9195
+54595e62676c7176757473727171706f
+7f7c7875716e6a676666656564646363
+9e979089817a746c6f7275787a7d7f82
+8687898b8c8d8f919396989b9da0a2a5
+8c8985817e7a76737577797c7e808284
+7475767778797a7b7d808385888b8d90
+53575c6064696d717272727272737373
+817e7c797673706e6c6b6a6867666563
+9a938c857d776f686c6f7376797d8084
+808183848688898b8e909396999c9ea1
+888582807e7b78767778797a7b7c7d7e
+78797a7b7c7d7e7e808183858688898a
+52565a5e6165696d6e6f717273747677
+83817f7d7a78767472706e6c69676563
+968f888079726b64686d7175797d8186
+797b7c7e80818385888b8e9194979a9d
+8482817f7d7c7a797979787878787778
+7c7d7d7f7f8081828283838484858585
+5155585b5f6266696b6d70727476797b
+858482807f7d7b7a7774716f6c696663
+928b847c756e6760646a6e73787d8287
+737476787a7c7d7f8286898c8f929699
+7f7f7e7e7d7d7c7c7b79787675737271
+80818282838485868584838282818180
+505356595c5f6265686b6e7275797c7f
+88868584838281807d7975726e6a6763
+8e877f78716a635c61676c72787d8389
+6c6e7072747578797d8084878b8e9195
+7b7c7c7d7e7e7f807d7a7775726f6d6a
+848485868788898987868382807e7c7a
+4f525457595b5e6065696d72767a7f83
+8a89888888878786827e7975706c6863
+8a837b746d665f585e646a71777d848a
+6668696c6e707274777b7e82868a8d91
+76787a7c7e7f81837f7b77736f6b6864
+8888898a8b8b8c8d8a8784817e7b7875
+4e50525456585a5c62676c71777c8187
+8c8c8c8c8c8c8d8d87827d78736e6863
+867f777069625a535a616870777e858c
+5f626466676a6c6e72767a7e8185898d
+7275787b7d808386817c77726d67625d
+8c8c8d8e8e8f90908c8884807b77736f
+4d4f5052535556585e656b71787e858b
+8989898a8a8a8b8b86817c77726d6964
+7f79736c66615b555b61686f757b8289
+64656668696b6c6e7173777a7c7f8285
+7a7c7d7f81838486817c78746f6b6662
+9292939394959696938f8b8784807c78
+5253555658595a5b626970767d838a91
+868787878788888884807b76726e6965
+78736f6964605a555c61686e737a8086
+6768696a6b6c6d6e70727376777a7b7e
+8283838484848586817e7976726e6a66
+9898999a9a9b9c9d9996928f8c888581
+5758595b5c5d5e5f666d747b82899097
+8384848585858686827e7a76726e6a65
+716e6a66625e5a565c61676d72787d83
+6b6c6c6c6d6d6e6e6f70717273737576
+8a89898887878685827e7b7874716e6b
+9e9f9fa0a1a1a2a3a09c9a9793918e8a
+5c5d5e5f606162626a717880878e969d
+8181828383848485817d7975726e6a66
+6b686563605d5a585c62676c71767b80
+6f6f6f6f6e6e6e6e6e6e6e6e6e6e6e6e
+92908e8d8a89878582807d7a77757270
+a4a5a5a6a6a7a8a9a6a4a19e9c999694
+61626364646565666e757d858c949ca3
+7e7e7f80808182827f7c7875716e6a67
+6463615f5d5c5a585d62666b7074787d
+7372727170706f6e6d6c6b6a69686766
+9a9794918d8a878482807e7c7a787674
+aaababacadadaeafacaaa8a6a4a19f9d
+666767686869696a727a828a929aa2aa
+7b7c7c7e7e7f80807d7a7774716e6b68
+5e5d5c5c5b5b5a595e62666a6e72767a
+777675737271706e6c6a68666462605f
+a29d9995918d88848381807e7d7b7a78
+b0b1b1b2b3b4b4b5b3b1afaeabaaa8a6
+6b6c6c6c6c6d6d6d757e868f979fa7b0
+79797a7b7c7d7d7e7c797674716e6c69
+5757585859595a5a5e6265696c707478
+7b7977757472706e6c686563605c5957
+aaa49f9a948e8984838281807f7f7d7d
+b6b7b8b8b9bababbb9b8b6b5b4b2b1af
+707071707071717179828b939ca4adb6
+76767779797a7b7c7a787573716f6c6a
+5052535557585a5b5e6265686b6e7275
+7f7d7a787573716f6b67635f5b57534f
+b2aba59e97918a848383838282828281
+bdbdbebfbfc0c0c1c0bfbebdbcbbb9b8
+75757575757575757d868f98a1aab3bc
+78797b7c7d7e7f807d7a7774716e6b68
+5658585a5a5b5c5d6064676a6d717477
+7d7c7b7978777574706d6965615d5a56
+afa9a39d97918b858483838281807f7e
+bbbcbcbdbdbebebfbdbcbbbab8b7b6b5
+777778787879797a828a929aa2abb3bb
+7b7c7e7f80818384807d7975716d6a66
+5d5d5e5e5e5f5f606366696c6f737679
+7b7b7a7b7a7a7a7a76726f6b6764605d
+aca7a29d97918c87868482817f7e7c7b
+bababbbbbbbbbcbcbbb9b8b7b6b4b3b2
+78797a7b7c7d7e7f868e959da4abb3ba
+7e7f808283858788837f7b76726d6964
+636362636262626165686b6f7275787c
+797a7b7c7d7e7e807c7975716e6a6763
+aaa5a09c97928d89868582807e7c7a78
+b9b9b9b9b9b9b9bab8b6b5b4b3b1b0af
+7a7b7d7e808183848a91989fa5acb3b9
+8082838587898a8c87827d77726d6863
+6969686766656463676a6d7174787b7f
+77797b7d7f818385827f7b7874716d6a
+a8a39f9b97938e8a8785827f7d7a7775
+b8b8b8b8b7b7b7b7b5b4b3b1b0aeadac
+7b7d7f818385878a8f959ba1a7adb3b9
+838486888a8c8e908a847e78736c6760
+6f6e6d6c6a686765696c7073767a7d81
+75787b7e8185888b8884817e7b787471
+a5a19e9a9693908c8985827f7b787572
+b7b7b6b6b5b5b5b4b3b1b0aeadabaaa9
+7d7f8285878a8c8e94999ea3a8adb2b8
+85878a8c8e9092948d878079736c655f
+767472706e6c6a686b6f7275797c8083
+73777b7f84888c918e8b8784817e7b78
+a29f9c999693918e8986827e7a76726e
+b6b5b5b4b3b3b2b2b0afadabaaa8a7a5
+7e8184888b8e9094989ca1a5aaaeb2b7
+888a8c8f919396989089827a736c645d
+7c7a7774726f6c6a6d7074777b7f8285
+70767b81868b919693908e8b8785827f
+9f9d9b989694928f8b86827d79746f6b
+b5b4b3b2b2b1b0afadacaaa9a7a5a4a2
+8083878b8e9295999da0a4a7abafb2b6
+8a8d8f9295979a9c948c847c736b635b
+837f7c7975726f6c6f73767a7d818488
+6e757b82888f959c999694918e8b8986
+9d9b9a98969493918c87817c77726d68
+b4b3b2b1b0afadacaba9a7a6a4a2a09f
+82868a8e92969a9ea1a4a7aaacafb2b5
+8e90919394969799928a837c746d665e
+85827e7b7774706d7175797d8185898d
+72787f858c92999f9c9a9794918e8b88
+95949493929291918c88837e7975706c
+b1afaeadacaba9a8a6a3a19f9c9a9795
+82878b9094989da1a3a5a8aaacaeb0b2
+92939394949495958f88827c756f6862
+8784807d7976726f73787c8085898d92
+757c828990969ca3a09d9a9794918e8b
+8c8d8e8e8f8f90918c8884807b77736f
+aeacaba9a8a7a5a4a19e9b9895928f8c
+83888d91969ba0a5a6a7a8aaabacadaf
+96969594949393928d87817c76716b66
+8a86837f7b777470757a7f84888d9297
+787f868c939aa0a7a4a09d9a9794918d
+8486888a8b8d8f918d8985827e7a7672
+aaa9a7a6a4a3a1a09c9895918d898682
+84898e93999ea3a8a8a8a9aaaaababac
+9a9997959492908e8a85807c77736e69
+8c8885817d797572777c82878c91979c
+7c838990969da4aba7a4a19d9a979490
+7b7f8185888b8e918d8a8783807c7975
+a7a5a4a2a09f9d9c97938f8a86817d79
+858a90959aa0a5abaaaaaaaaa9a9a9a9
+9e9b999693918e8b8783807c7874706d
+8f8b87837f7b7773797f848a90969ba1
+7f868d949aa1a7aeaaa7a4a09d999693
+73787c8084888c918e8b8885827f7c79
+a4a2a09f9d9b9998938e88837e79746f
+868b91979da2a8aeadacabaaa9a8a7a5
+a29f9b97938f8c8885827f7c79767370
+918d8985817d79757b81878d949aa0a6
+838990979ea4abb2aeaaa7a3a09c9995
+6b70767b80868c918e8c898684817f7c
+a19f9d9b999795938e88827c77716b65
+868c93999fa5abb1afadacaaa8a6a4a3
+a6a19c98938e898482807e7c7a787674
+938f8b87837f7a767d838a91979ea4ab
+868d949aa1a8aeb5b2aeaaa6a39f9b98
+626970777d838a918e8c8a8886848280
+9d9b9a979593919089837c766f69625c
+878e949ba1a7aeb4b1afacaaa7a5a29f
+aaa59e99938d8781807f7d7c7b7a7877
+96928d8985817c787f868d949ba2a9b0
+8a90979ea4abb2b9b5b1aeaaa6a29e9a
+5a626a72798189918f8d8c8a88868483
+9a98969492908d8b847d766f68615952
+888f969ca3aab1b8b4b1adaaa7a3a09c
+a29d98938e89847f7e7d7d7c7b7a7a79
+918e8b8885817e7b81868c91979ca1a7
+878d92989da2a8adaaa7a4a19e9b9895
+5a626972798188918f8d8b8987868482
+9d9a989693918e8c857e766f68615a53
+8b91969ca2a8adb4b1afaca9a7a4a29f
+9a95918d8985817d7d7c7c7c7c7b7b7b
+8d8b89878583817f83868a8e9296999e
+85898d92969a9ea2a09d9b989693918f
+5a626971798189908e8c8a8887848381
+9f9d9a9795928f8d857e777068615a53
+8e92979ca1a6abb0aeacaba9a7a6a4a2
+918e8b8884817e7c7b7c7c7c7c7c7c7d
+88888786858483828487898b8d8f9294
+8385888b8e919497959392908e8c8b89
+5a626a71798188908d8c8a8886848280
+a29f9c999693908d867f777069625a53
+9195999ca0a4a8ababaaa9a8a8a7a6a5
+88868482807e7c7a7a7b7b7c7c7d7e7e
+84848485858585868687878889898a8b
+8082848586888a8b8a8a888786868483
+5a626a717880888f8d8b89878583817f
+a5a29e9b9895918e877f787069625a53
+9497999c9fa2a4a7a7a8a8a8a8a8a8a9
+807f7e7c7b7a7978797a7b7c7d7e7f80
+7f808283858688898887868584838281
+7e7e7e7f7f7f8080807f7f7f7f7e7e7e
+5b626a717980878f8d8b88868482807e
+a8a4a19d9996928f8780787169625b53
+97989a9c9ea0a1a3a4a5a6a7a8a9aaab
+777777777776767677797a7c7d7f8082
+7a7d7f8285878a8d8a878582807d7a78
+7c7b7a79787776757575767676777778
+5b626a717880878f8c8a888684817f7d
+aaa7a39f9b97938f888079716a625b53
+999a9b9c9d9d9e9fa1a3a5a6a8aaacae
+6f7070717273747476787a7c7e808284
+767a7e8185898c908c88837f7b76736e
+79777573706e6c696a6b6d6e6f707172
+5b626971787f878e8c8a878583807e7c
+ada9a5a19c989490898179726a625b54
+9c9c9c9c9b9b9b9b9ea1a3a6a9abaeb1
--- a/tests/cases/stalls/res.hex
+++ b/tests/cases/stalls/res.hex
@@ -4,16 +4,16 @@
 00000004c1306419
 002118108c0846f0
 0fac17fac1700846
-000000fac17fac17
+000001fac17fac17
 007f003280196cf3
 0067ed09be9017d8
-000000067ef067ec
+000002067ef067ec
 00389821d00da2f0
 00940f0940f00e26
-0000000940f0940f
+0000030940f0940f
 00492024c01128f3
 0f8fe2f77e300c48
-000000f83def8fe0
+000004f83def8fe0
 0074903a0c1cf2f0
 0fdffdfdffd024fc
-000000fdffdfdffd
+000005fdffdfdffd
--- a/tests/cases/workload/res.hex
+++ b/tests/cases/workload/res.hex
@@ -4,28 +4,28 @@
 000000f7c19fac19
 008a702dc81e44f3
 004c130501401450
-00000002c1503c17
+00000102c1503c17
 00378013bc1104f1
 001fe701fe700a32
-000000013e8013e8
+000002013e8013e8
 0014e00aa8050cf0
 008fef08fef0057a
-00000008fef08fef
+00000308fef08fef
 00ba7043ac3092f3
 006ff3077f302194
-000000077f3077f3
+000004077f3077f3
 000e40084004a6f3
 0047f3047f300386
-000000043f404ff3
+000005043f404ff3
 007a90332c2044f1
 0047db047db02a38
-000000037d7037d7
+000006037d7037d7
 0090203d24224cf1
 0f8ff5f8ff50226c
-000000f7ff3f7ff3
+000007f7ff3f7ff3
 00274824f0114cf2
 0097f707c0300e42
-000000097f707c03
+000008097f707c03
 003fb812c40f16f1
 00641d0641d00be0
-0000000601c0601c
+0000090601c0601c
