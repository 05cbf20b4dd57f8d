--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -182,6 +182,31 @@
     return samples, scan(samples, 2), config(False)
 
 
+def case_saturate_low():
+    # Two carriers 0.1 step apart on either side of the half step above raster point 365,
+    # 26 MHz above LO. Their residuals differ by 0.9 step, so the slope saturates negative and
+    # the offset at LO, far beyond 32 bits, saturates positive.
+    drift_hz = FIXED_OFFSET_HZ - CLOCK_PPM * 1e-6 * (ORIGIN + 365 * STEP) * HZ_PER_STEP
+    step_hz = STEP * HZ_PER_STEP
+    tones = [(observed(365, offset_hz=0.45 * step_hz - drift_hz), 2500.0, 0.9),
+             (observed(365, offset_hz=0.55 * step_hz - drift_hz), 2000.0, 2.6)]
+    samples = synthesize(tones, 4.0, 47)
+    return samples, scan(samples, 2), config(False)
+
+
+def case_saturate_first():
+    # LO 9 kHz low puts each carrier 0.45 of a bin above its bin centre. The upper carrier's
+    # peak word has its side bit inverted, so pass 1 looks for it in the lower window, where it
+    # lies beyond the edge bin, and measures it 12 kHz low. The first solve saturates negative,
+    # the corrected word puts the carrier inside its window, and the second solve does not saturate.
+    lo = LO - round(steps(9e3))
+    tones = [(observed(347, lo=lo), 2500.0, 1.1), (observed(353, lo=lo), 2200.0, 4.2)]
+    samples = synthesize(tones, 4.0, 53)
+    peaks = scan(samples, 2)
+    peaks[1] ^= 1 << 11
+    return samples, peaks, config(True, lo=lo)
+
+
 def case_edge():
     # A tone 0.9 bin below a bin centre seen through the upper window: the edge bin is above every
     # interior bin and the window is convex, so no peak. A tone 0.75 bin below seen the same way
@@ -220,6 +245,8 @@
     "saturate": case_saturate,
     "edge": case_edge,
     "fr2": case_fr2,
+    "saturate_low": case_saturate_low,
+    "saturate_first": case_saturate_first,
 }
 
 
@@ -244,8 +271,8 @@
 def summary(name, outcome, peaks):
     no_peak = sum(1 for word in outcome["results"] if word >> 95)
     ppm = -outcome["slope"] / 2**40 * 1e6
-    flags = [flag for flag in ("overflow", "no_fit", "offset_only") if outcome[flag]]
-    return (f"{name:9s} peaks {len(peaks):3d}  passes {outcome['passes']}  no_peak {no_peak:3d}  "
+    flags = [flag for flag in ("overflow", "no_fit", "offset_only", "saturated") if outcome[flag]]
+    return (f"{name:14s} peaks {len(peaks):3d}  passes {outcome['passes']}  no_peak {no_peak:3d}  "
             f"retune {outcome['retune']:08x}  clock {ppm:+8.3f} ppm  "
             f"offset {outcome['offset'] * HZ_PER_STEP:+10.1f} Hz  {' '.join(flags)}")
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -39,7 +39,7 @@
 scanner model: a 2,048-point FFT with a Hann window, local maxima taken
 strongest first, side bit set when the upper neighbour is larger, and the
 magnitude field the FFT magnitude over 64. The constructed cases (tones, zero,
-edge) set some peak words directly.
+edge, saturate_first) set or change some peak words directly.
 
 The ``fr2`` case uses a band above 24.25 GHz instead, with the same clock error
 and fixed offset. Its raster step has bit 29 set, which the 1.44 MHz step never
@@ -98,13 +98,16 @@
    * - 2
      - the fitted offset B, as in OFFSET (32-bit two's complement)
    * - 3
-     - STATUS bits 5:3 in place (bit 3 overflow, bit 4 no_fit, bit 5
-       offset_only), other bits 0, to compare with STATUS and 0x38
+     - STATUS bits 19 and 5:3 in place (bit 3 overflow, bit 4 no_fit, bit 5
+       offset_only, bit 19 saturated), other bits 0, to compare with STATUS
+       and 0x80038
    * - 4
      - passes of the run (1 or 2), as in STATUS bits 17:16
 
-The no_fit and offset_only bits are those of the last solve. The overflow bit
-is the state after the peaks are loaded and before the run ends.
+The no_fit, offset_only and saturated bits are those of the last solve. The
+overflow bit is the state after the peaks are loaded and before the run ends.
+The saturated bit is new in release 1.3. It is set in the files of ``tones``,
+``saturate``, ``fr2`` and ``saturate_low``, whose last solve saturates.
 
 Cases
 -----
@@ -172,7 +175,7 @@
      - 0
      - 1
      - two cells whose own offsets differ by 3 kHz over 2.88 MHz: the slope
-       saturates positive
+       saturates positive, and the offset does not
    * - ``edge``
      - 3
      - 0
@@ -191,6 +194,23 @@
        inside the error of the reciprocal, so n0 comes out one low and the
        correction takes the upper point. The spurs saturate the slope
        negative.
+   * - ``saturate_low``
+     - 2
+     - 0
+     - 1
+     - two carriers 144 kHz apart, 26 MHz above LO, on either side of the
+       half step above raster point 365 (residuals +650 kHz and -651 kHz).
+       The slope saturates negative, and the offset at LO (about 2^33)
+       saturates positive.
+   * - ``saturate_first``
+     - 2
+     - 1
+     - 2
+     - carriers on raster points 347 and 353 with LO 9 kHz low, so each lies
+       0.45 of a bin above its bin centre. The upper carrier's side bit is
+       inverted, so pass 1 measures it 12 kHz low and the first solve
+       saturates negative. The corrected word brings it into its window,
+       and the second solve gives +6.07 ppm with nothing saturated.
 
 A pass over N table entries takes N + 1 candidate slots plus its tail, so the
 workload needs about 140,000 ``core_clk`` cycles after its capture, and
--- a/tests/cases/tones/expect_retune.hex
+++ b/tests/cases/tones/expect_retune.hex
@@ -1,4 +1,4 @@
 20000000
 fefca23d
-00000000
+00080000
 00000001
--- a/tests/cases/saturate/expect_retune.hex
+++ b/tests/cases/saturate/expect_retune.hex
@@ -1,4 +1,4 @@
 1fffffff
 fff94dc3
-00000000
+00080000
 00000001
--- a/tests/cases/fr2/expect_retune.hex
+++ b/tests/cases/fr2/expect_retune.hex
@@ -1,4 +1,4 @@
 20000000
 f907d085
-00000000
+00080000
 00000001
--- /dev/null
+++ b/tests/cases/saturate_low/capture.hex
@@ -0,0 +1,512 @@
+f9400962f552fb840201f48c0baeff5d
+f4ab007ffcf1f4fd0a17fa97079708a1
+f8b8f78d06a0f6f50a510479fdf40b1d
+021df5420b04ffa902d40aaff6260527
+099ffb1b06f10843f97608acf602fb8e
+0995046dfdd30a65f5570037fd60f595
+02630a0af6a704a1f95cf7ec066af7ad
+f9ad07eff6c2fb9b0230f5ff0a4fffe5
+f610fff3fdd0f6420910fba3065107e3
+fa0bf852062bf86308cf0454fdba09a0
+0245f6c0099b002e01fd0966f73d0414
+0880fc3705a60780f9f60736f794fbb1
+0809043ffda108d8f6d2ffb6fe3bf6e8
+019108b7f7cb037dfab4f8c105e7f92a
+fa3d0678f85cfbd30263f79208d8006c
+f798ff6dfe9df7a507e6fcc004fd06fc
+fb5ff93a0594f9eb07380427fd9c0809
+026af85a080900aa01310803f86c02fd
+0750fd53044c0690fa9105bcf92ffbf4
+067003fbfd960732f85fff3bff03f85f
+00d10746f9070273fc07f9bc0543fab1
+fae304f0f9f4fc21026ff93a073500dc
+f934ff09ff67f91f06a3fdd103a20604
+fcb8fa3604eafb75059203c9fd8b0656
+0275fa1e0662011200680684f9b501e6
+05f4fe6302ee0580fb4f0428fad4fc4b
+04b90395fd89057dfa0bfed7ffc7f9e6
+000905b5fa64015ffd61fad40481fc3d
+fbb1035ffbb8fc8c0268faf50585013b
+fae1feae0022fab00545fee9024204ef
+fe09fb5a041bfd0303db0367fd99049c
+0269fbd404a7016dffad04ebfb1800cd
+048cff6e019a0459fc0f0295fc8ffcc1
+03080323fd9503bcfbcafe800079fb7e
+ff600411fbd2004cfebffbf803a9fdd1
+fc9101c8fd68fd04025cfcc303c20190
+fcb5fe6300d3fc5803c8fff900ea03ba
+ff61fc950337fe9e022a02ddfdb402ce
+0248fda602dc01b0ff030337fc97ffcb
+030300720048031bfd010103fe46fd4a
+01470292fdc701e0fd95fe430123fd38
+feba0267fd5cff4a000efd4002c7ff5c
+fd80003fff2afd950225fe9c01f001c9
+fe7ffe280171fe0b024500f2ff9f0274
+00acfdda02410024006a0242fde300f6
+0210ff79011001e3fe67017ffe27fed3
+01790169fefd01c4fdfdff790001fdef
+ff8b01ebfe010012ff6afe1a01b6fef2
+fe28009efeebfe560156fe8e01bd00e9
+fe81feb400d8fe3e01e70065001a01ef
+0055fe0001faffd200ab01e2fe62011a
+01ecff3b013d01a3feb60193fe2fff27
+01c80148ff2d0204fde8ffb9ffc5fde5
+ffd80248fdc80069ff04fdfb01b7fe9b
+fde1013efe51fe450142fe02024400ba
+fda4fed6008bfd7d0288ffea00ac0266
+ff9bfd3e0289fef701930232fe490208
+022bfdfe026e0199ff0902bafd2affb6
+031800a3001f031cfd0e00d0fe89fd5c
+015e0311fd59020afd6ffdf90162fd12
+fe37031efc96ff020031fc86036cff5e
+fc2e0074feb7fc790317fdf002a60283
+fd4afd150236fcb503ad0159ff9103e0
+00c0fbce0433ffc1012803f4fc6f0200
+03fdfdfa02d60365fd62037bfc10fe4a
+043a0213fef50488fb660009fef3fb93
+00f504dbfb9101fefd0cfc270307fc54
+fc8d03dbfb85fd8e0155fb2104fe002b
+fa9eff91ff2efab504ddfe0702fc043b
+fce8fb4e03d7fbfa04bb02c8fe590534
+01f1fa7a05c2009f00b605b0faa901f2
+05ccfe1d0325051ffbbc0432fb02fcd1
+05380388fdbf05d9f9daff2aff77f9e0
+0071068af9c701e4fccafa7004a9fbaa
+faef047cfa88fc19028af9d7067e010c
+f91cfeb9ffa9f91206a0fe2b03470600
+fcadf9960578fb6005b10445fd290670
+032af93e0741018900270759f8ef01cc
+0782fe48035506dbfa2204c8fa17fb5d
+061e04fbfc93070ef862fe440003f846
+ffd6081bf81e01b2fc9ef8c10645fb1c
+f9550505f9a9faad03bef8a907ef0201
+f7b7fdcd004ef77e0850fe63036d07ab
+fc97f7eb070efae1069105abfbed079d
+0459f825089b0271ff8408e1f74c018d
+0920fe8103760874f8950541f93df9f9
+06f70664fb53081ff713fd530097f6c4
+ff3e099ef6830166fc81f71e07d0faa8
+f7c80576f8e2f94504f4f79d094102ee
+f670fcd500e5f60d09d9feaa037f094c
+fc7ef654089afa7207420715fac408a8
+0588f71e09d80362fee90a59f5ba0140
+0a9bfecf03800a0cf71005a0f88cf897
+07a507c7fa250926f5ddfc620145f55e
+fe8c0af9f5020117fc85f59c0951fa44
+f64d05d0f836f7df0627f6a10a7103e4
+f54afbe5019cf4b30b4dff0603770acc
+fc82f4d70a0afa2207eb086ff999098d
+06baf6400aff0452fe390ba1f45300e7
+0c06ff3403730b84f59c05e9f7f5f736
+082b091af90209f9f4c2fb6901ebf415
+fde50c35f3a000adfc98f42e0ab9fa13
+f4f40606f7b1f695074ef5d50b8804cc
+f443faf7024af37c0ca8ff6c035c0c2d
+fca6f3840b63f9f9086b09bcf86e0a55
+07d9f57f0bf10541fd850ccdf309007f
+0d4cffa203450ccff448060df77bf5f4
+089b0a54f7e10ab0f3d2fa7a02a3f2f4
+fd310d50f26d0040fcbdf2de0c0cf9ed
+f3a5061af74ef55e0863f52f0c6805c2
+f364fa0b0300f2710ddaffe703390d6e
+fcd3f24b0ca0f9e208c80aeef7590af1
+08e3f4e60cc80632fcd10dccf1df0000
+0e690026031d0e01f3150621f725f4c5
+08ed0b7cf6d20b38f30cf99a035af1fc
+fc700e3af160ffc0fcfcf1ba0d2ff9dc
+f2880620f70cf4430975f4a70d25069f
+f2b3f92d03b8f18b0ee5006002f60e90
+fd20f12f0dbef9e209030c00f6580b76
+09e5f4720d710718fc160ea2f0e9ff83
+0f4500a102d80f0ff1fd0616f6eff3c0
+09180c82f5da0ba0f267f8b70407f12e
+fbca0f05f072ff45fd41f0b30e3bf9ec
+f17d05fff6e5f33a0a5ef4470db6077b
+f22df8530463f0d70fba00e202a60f8a
+fd68f0510eb8f9fc091f0cfaf56a0bcd
+0ad1f4230dea07e0fb700f50f018fefe
+101a012f02780fe6f10f05f7f6e1f2d1
+091f0d68f4f50be1f1fcf7f104bbf08d
+fb170f8fefc0feb5fd9fefe00f25fa13
+f0a105def6e6f2620b31f4100e200841
+f1d3f78b0509f04b106c01690249104b
+fdd0ef880f89fa3209210dcbf4930bf4
+0ba0f4050e4808a0fac40fd2ef75fe71
+10af01ae021710a1f04d05c5f6ebf1f2
+090e0e33f4330bf7f1b0f7370556f01a
+fa770ffaef36fe31fe07ef390fe2fa56
+effe059bf6faf19b0bfcf4050e5908f8
+f19ef6d605aeeff210eb01f501e210e3
+fe44eeff102efa7808fd0e89f3dd0bfb
+0c4cf4000e610950fa29101feefefde8
+1110023801a61124efaa056ef70ef156
+08db0ecff38c0bf5f190f68c05feefda
+f9e41032eedffda8fe73eec5106dfaaa
+ef750548f734f10f0c9af4110e6e09a0
+f194f64e0642efcd1133027801701154
+feb6eea310a6fad408b90f0bf3430bdf
+0cd9f42a0e6409e1f999103beebefd5d
+114902be012f1173ef4a050cf757f0d5
+08910f47f30c0bc6f1a1f5f90686efc6
+f9541034eeb5fd1dfeeeee8310c9fb14
+ef2304d5f785f0ac0d10f44c0e500a21
+f1b1f5c606c6efcd115202fc00f2118c
+ff29ee7110eefb4308650f69f2e10ba0
+0d3ff4730e300a59f9131025eeaffce4
+1148033800b0118def04049ff7b9f07c
+082b0f8cf29f0b6bf1d8f5900704efe2
+f8e0100deec2fc9eff69ee6e10fefb7b
+eefb045ef7edf05f0d64f4a60e070a83
+f206f5640738f006113603780075118b
+ffadee761106fbc907f40fa6f28d0b3b
+0d87f4dc0dde0aadf8a80fe6eedbfc6e
+111303b9003c1176ef03041bf82bf056
+07b10fb5f2700afbf23cf53e076ff031
+f87f0fb7eefafc37ffe7ee931100fc05
+ef0503e4f877f05b0d9df51e0da10ad1
+f27ff5220791f06910ee03e6fffb115e
+0027eeb610e8fc46076c0fa7f2670ab6
+0d9ef56d0d610aeaf8580f7fef33fbfd
+10b6041dffb71135ef290397f8bbf062
+071d0f9cf25a0a6cf2cdf50c07bbf0a2
+f8380f2cef6afbcf0066eee510cafc8d
+ef470350f90df0720d9ff5be0d0f0afa
+f313f50007d6f0f010730449ff761104
+009cef20109efcda06d40f7df26a0a21
+0d93f6120cb60b05f8170ee3efb3fba0
+1026047eff4110beef7e02fff95cf090
+067c0f58f27909bff373f4fb07f1f144
+f8060e89f007fb7900d5ef6a1066fd23
+efb902b9f9b1f0bc0d79f66d0c630b02
+f3d9f4fc080bf1a60fce049fff021071
+010eefba1023fd6d061e0f30f28f0966
+0d5cf6ce0bfb0af6f7f40e28f068fb55
+0f6704c3fed0101cf0080273fa0df0fa
+05c80eeaf2bf08fdf43af509080ef210
+f7f30db4f0d2fb2c014cf01a0fccfdb6
+f0570224fa5ff1330d33f73c0b810ae9
+f4aef5260816f2880ef004d9fe950fb0
+017ef0850f72fdfb05680ea3f2ea088f
+0d01f7a70b0f0acff7f20d3cf14afb13
+0e7a04f8fe6b0f3ef0bd01d8fac2f187
+050b0e53f32a0820f529f5410811f307
+f7fd0cb7f1c2fb0001b4f0f60f11fe4c
+f1300199fb21f1dd0cc0f81b0a910aad
+f5aef5710804f38f0df4050bfe3d0eca
+01daf1830e96fe9504a40df3f36707b0
+0c72f8930a0d0a72f8070c2ff24ffaf5
+0d640519fe100e41f1a20146fb8af23f
+04440d86f3b80735f632f59c07eef41b
+f81d0ba6f2e0fae50209f2100e1afedd
+f22800fdfbecf2af0c1af90809850a40
+f6bcf5db07d4f4b80cd30519fde50da7
+0233f29e0d92ff2503e70d17f41406bd
+0bb6f98008fc0a05f8370b03f379fadd
+0c2d051dfdbc0d0df2af00b6fc4ef326
+037e0c95f477063af74ff62007b4f548
+f8640a6af41bfadd025af3380d03ff6a
+f3480074fcb1f3a70b4afa01086309bc
+f7e2f66c0789f5e60b8d051dfd9a0c7b
+0275f3df0c67ffb2031c0c12f4e605c1
+0addfa8407c9096df88d09c0f4c4faed
+0ad50512fd7d0bc2f3ef0033fd1bf438
+02b40b80f55b0542f883f6be0757f690
+f8ca0913f579faf10297f4980bc3ffee
+f49afff6fd81f4d30a68fb0307390911
+f919f7280720f74d0a2e0502fd650b11
+029ff54d0b15003602550adff5d604b3
+09e6fb94069708acf8ff0863f635fb0b
+096b04e2fd550a51f541ffb5fddef56f
+01f00a43f6670432f9b4f78906e2f7f2
+f94107b5f6fcfb2402b9f60b0a600066
+f605ff7cfe46f6130951fc1005ed0841
+fa62f7fc0691f8ac08ab04cafd3f0999
+02caf6dc09a0009d01880999f6f703ad
+08b5fc93054b07c7f99906f8f7b4fb49
+07e604a8fd3b08cbf6c5ff41fea3f6c4
+012e08e0f78f0324fb01f86e064ef969
+f9e1063bf87cfb6d02c7f79e08df00d3
+f787ff15ff07f77d081bfd1204ac074d
+fba2f8ec05f4fa26071c047cfd3207f9
+02cff877080d010300d20825f83702a5
+0780fd9f040506c8fa45057ef95bfb9c
+064d044afd390722f85bfedcff5ff83e
+0075075ff8da021efc49f97d0596fadb
+fa9f04c0fa1afbc902cbf94a0737013d
+f932feaeffbbf90206cefe2803630646
+fcf2fa060526fbab0577041cfd3a064a
+02befa26066c01560016069ff98b019a
+0619fea002c105aefb0203f9faf6fc0e
+049a03dafd46056dfa0dfe95000df9d2
+ffc305cdfa49011bfd97fa9704c3fc64
+fb770337fbc8fc4a02b7fb03058b0183
+fadffe6f005bfaa10561ff2302150516
+fe3efb390451fd2c03cc039bfd520494
+029cfbe704a4019aff7604fbfafd009e
+04a2ff9901700478fbeb0275fca2fc86
+02ec034afd6c03abfbd6fe4d00acfb78
+ff29041cfbc2001ffedbfbd403dafdf3
+fc6601acfd82fcde027ffccd03be01b9
+fcb3fe4100fbfc4f03dd001800ce03d9
+ff81fc800358feae021202fcfd8002be
+0264fdaf02d701d2fee3033dfc8cffa3
+031000970035032bfce400eefe58fd2c
+013802affdb001e3fd9efe300136fd32
+fe9c0260fd52ff31001ffd2f02d4ff78
+fd70002bff33fd7b0243fe9401ed01e6
+fe82fe180186fe12024400feff8d0283
+00c1fddb0250003000660255fdd400fb
+021fff7c010901e9fe5b0180fe1cfec9
+016b0171feec01cffdfbff74000afddf
+ff8601eefdfd0013ff76fe0901c2fef1
+fe21009cfef0fe550157fe8c01c100ea
+fe8cfeb600e0fe4901ed0066002001f5
+0058fe030200ffd800a901d8fe640116
+01efff40013301aafeb3018dfe2aff26
+01b30152ff2b01f6fdeaffaeffc6fdf6
+ffd10244fdc9005fff1afdf801b3feae
+fdda0128fe69fe3f014afe0c022d00c1
+fdbafed40093fd8d0275fff8009b0256
+ffb3fd490280ff0e017a022ffe4001ee
+022dfe0f025801a5fef902a4fd41ffa4
+030c00bc0001030ffd1200b8fe9dfd5b
+013d031cfd6301e2fd8cfde7016cfd32
+fe2802fdfcb6feeb004cfc950354ff82
+fc420048fee0fc7d0314fe1a0281028d
+fd6cfd05024afcd6038c017bff6203c4
+00ecfbeb041efff1010003f1fc6c01d8
+0405fe2d02a70373fd480355fc2afe2e
+04140230fecb0469fb7cffd8ff2bfba2
+00b504d4fb8a01c8fd46fc1b031bfc83
+fc6f03a0fbbbfd67017ffb4604e50068
+fab8ff5cff6cfac904e4fe3f02c4044d
+fd29fb4303f5fc33048f02f6fe2a0507
+022afaa405a100e10069059ffaa501a8
+05c7fe6402e30537fb9d03edfb35fcab
+050403b7fd7f05a8f9fafee7ffb3f9f7
+001e0671f9ca0191fd1afa5e04cbfbf1
+fac80435fac9fbee02cefa0f066b015c
+f941fe690004f926069ffe8202f40612
+fd02f982059dfbac05700475fce50640
+036af96f071701d5ffd30741f8f60172
+0776fe9b030006e9f9f4046cfa5afb2e
+05d80534fc4106d2f892fdee004ff85a
+ff78080df81e014afd01f8a7066dfb74
+f92904a6f9f5fa6c040bf8ec07ca024e
+f7e8fd6900b5f79b084dfecf030c07bf
+fcf2f7cf0743fb3a063b05effba70761
+04b4f865086902d0ff1f08c4f746011e
+0916fef8030a0895f85e04d8f995f9b4
+069506a2fb0007d9f74afcf10107f6d5
+fec60982f68500ebfcf6f7090801fb0e
+f79804fff936f9050545f7e6090c0355
+f6a9fc710165f62309dbff2003070966
+fcfef63f08bffae906e2075cfa62085b
+05ecf76f09a503d1fe6f0a2ef5be00b9
+0a94ff5d03020a1ff6d20528f8fcf849
+07370813f9cb08c5f621fbee01bef57e
+fe0b0ad9f50a0088fd09f57c0983facb
+f6270541f8acf78e0686f7020a2d0459
+f58ffb680220f4dc0b4eff9102f00adc
+fd18f4c60a3dfab2077708c0f92d092e
+0722f69f0ab404d7fdb00b7af45e0052
+0bfdffd102df0b95f5640561f86ff6df
+07b30969f8920999f50afae80283f434
+fd560c0af3b10019fd33f4140af6fa9b
+f4b60577f838f64107c0f63e0b2d0556
+f494fa6902e8f3a50c98000902c60c42
+fd44f36a0b9efa8a07e40a15f7f509ed
+0849f5ed0ba805d3fcec0c9bf30effdb
+0d38004902b00cebf40d0578f7fef5a0
+08100ab0f7640a3cf429f9ee033af325
+fc8e0d18f27dff95fd60f2cd0c3cfa86
+f36d057ef7dff4ff08dcf5a20c0a0650
+f3c8f97503a1f2a80dcb008802910d89
+fd84f2360ce2fa81082d0b48f6db0a85
+0964f5640c6e06cafc2f0d98f1e9ff4a
+0e4f00cd02680e18f2d30579f7b8f473
+08540bd3f6560abef365f9010402f236
+fbcf0e0ef172ff11fdacf1a10d70fa88
+f24a0579f7a6f3e509e5f52e0cc1073c
+f314f8890461f1c80ece0114023f0e9e
+fdd2f1210df8fa9508690c67f5d30aee
+0a73f5000d0f07b4fb740e65f0f6fec7
+0f3e015e02110f22f1c40566f78cf357
+086f0ceaf55a0b1ef2d2f81904baf168
+fb130ec1f08bfe79fe03f0a20e80fa9d
+f13d054cf789f2de0ae1f4d00d4e081e
+f29bf7b20516f1190f9c01aa01e30f94
+fe35f0360ef6fabc087d0d63f4e50b42
+0b59f4b90d86088bfab40f0ef02afe33
+0ff901ea01b41004f0d20536f78df26a
+08740dd6f4760b51f268f7420577f0d4
+fa620f4eefe3fdf7fe69efd60f64fad2
+f06b051af791f2020bbcf4ac0dab08e4
+f242f6e505d5f09d104f023b0182105c
+fea5ef7e0fc7faf308650e3bf4080b59
+0c2af4a10dcd094bfa0a0f87ef93fdab
+10870279014410a8f00e04f6f79bf18d
+085c0e9ef3ac0b66f22df6880620f06a
+f9b00fb0ef55fd5dfedbef2c101afb22
+efbb04caf7b5f14a0c88f4a40ddc09a8
+f215f62d0675f04610c202c9010f10f0
+ff08eef6105ffb4208470ef2f34c0b60
+0cd6f4a10ded09f8f96b0fd2ef30fd1a
+10f2030d00d01127ef7c049ef7d1f0f7
+08240f3bf2fe0b52f215f5dc06bff034
+f91c0fd6ef05fcceff49eec310a4fb80
+ef3d046bf7ecf0a90d1ff4b20df30a44
+f218f5990713f020110903540098115b
+ff84ee9c10defbab07fd0f78f2b70b37
+0d66f4d30de80a95f8d30fdeeeeafc8c
+111f039900581179ef0f043ff815f06e
+07cf0faff27b0b1bf227f54b0757f01d
+f8930fd6eee5fc50ffc7ee7e1105fbe1
+eeee0404f842f0410d93f4f80dcf0acb
+f240f514078bf02a112503d70018118d
+000aee6d111efc18079d0fd0f2480afb
+0dd5f51e0db00b06f8550fd2eee3fc0a
+1119040affdd118eeed703c9f882f021
+07680ff1f21f0ac1f262f4e807cdf03c
+f8190fafeee4fbcf0040ee6c1134fc5b
+eec70389f8b6f0040df5f5470d800b30
+f297f4b70803f05f1107044dff9a118f
+0082ee7e1136fc9807281001f1fd0a99
+0e0bf58e0d530b5bf7ea0f82ef02fb8d
+10eb048bff5d1183eece034cf8efeffe
+06ed1008f1ec0a5cf2c1f4910831f088
+f7b50f57ef38fb5c00c7ee90112bfcd6
+eeda030cf933effd0e1df5d00d190b7b
+f306f4780856f0c610b904c0ff1a1161
+0100eeb71116fd1f069b0ffff1e00a11
+0e1cf61d0cd20b9ef7980f21ef60fb2e
+108104e5fee0112feef402c2f97bf009
+065c0ff1f1da09c3f34bf45f0878f10e
+f7730ed4efa1fb02013aeeed10f7fd61
+ef20027df9cff0150e26f6650c900b9e
+f3a4f45d0896f15710390519feaf10fb
+0172ef2b10c5fda706070fdef1e90971
+0e15f6bd0c340ba3f75f0e7eefeffad3
+0ff00545fe7010b7ef57023afa20f03a
+05be0fa4f1fa0918f3fbf45508adf1aa
+f74a0e2af03bfaad01adef731087fde6
+ef9501edfa6bf06c0df6f71b0bde0b9a
+f459f46a08baf2020f950560fe391063
+01deefcb1044fe3205630f77f21608bc
+0dd8f7750b6c0b91f7410dc3f09efa8c
+0f320582fe08100befe501a7fac5f0a2
+050e0f3df2460858f4ccf47408bdf27c
+f7430d51f107fa740214f0200fe9fe78
+f03f0165fb1cf0e50da7f7e20b050b79
+f52ff48c08bdf2ec0ebf059dfdd40fa9
+023ef0910f97fec304b40eeaf28107ef
+0d68f8440a8b0b55f73e0cdaf180fa5e
+0e4605abfda50f30f0a30119fb7bf137
+04610e9ef2bb0789f5abf4b608b6f36a
+f7580c5ef203fa4e026cf1110f2bff04
+f11300d8fbcff19a0d1ef8ba0a0d0b2e
+f632f4e808a2f3ea0dc105b3fd860eb5
+0299f18f0eb5ff4a03ff0e31f30c0717
+0ccff92609930afff7630bd9f286fa41
+0d3605c3fd540e28f18b0095fc2ff1fe
+03a20dcaf35c06a1f6a7f5210889f473
+f7830b3ff317fa3d02c3f2170e2aff88
+f20f0058fc91f2750c71f99c09150abe
+f735f55e0864f5040c9e05c4fd300d9c
+02ddf2af0da9ffd003490d4ef3b1062d
+0c16fa0e08810a73f7a30ab2f3adfa3c
+0c0205bbfd160d0bf29c0013fcedf2f2
+02e30cd0f42505b7f7bef5aa0847f5a7
+f7da0a0ef453fa4f02f5f3510d130006
+f333ffd6fd4ff3780ba8fa8407f60a2d
+f850f6010812f6450b5805b0fcff0c5e
+030df3f90c72004a02870c41f4940544
+0b2efb00076809d1f808096df4f9fa5f
+0aaf0599fce90bb3f3dbff96fdabf40a
+022e0babf51804b9f8ebf66307d4f6e8
+f84908c6f5affa70031bf4a60bd00080
+f48cff5ffe02f4a60aabfb7f06ce0970
+f97ef6ca0794f79309f9057dfcdf0afd
+0321f5600b1f00b501cc0b0af59a0445
+0a21fc0006340902f8910820f66bfa8d
+09380563fccc0a46f539ff29fe68f548
+01720a60f61f03c4fa1cf7390746f840
+f8dd076df724fab60339f6200a6500e6
+f5fdff01feb8f5f90992fc770599088f
+fab9f7aa06faf8f308800539fcc90979
+033af6e009a5011c012209b4f6c60344
+08f5fd000502081bf93606b5f7e0fad5
+07b90510fcc708bdf6bdfed3ff19f6a2
+00c808fbf75802c9fb59f82906a4f9ac
+f9900603f8a8fb060339f7ad08df0146
+f78bfeacff6af7630852fd7804610790
+fbedf8b3063ffa5f06f404ddfcd007ec
+032df8850813016d006e0839f809024e
+07a3fdf203bd0708f9f1054bf979fb46
+06260498fcd50710f85dfe84ffbaf820
+001d0772f8bc01d1fc93f94805ddfb10
+fa5f0487fa42fb780326f95c073a018e
+f92bfe660008f8f106f4fe7503230679
+fd34f9d60568fbdc05590462fce7063a
+0309fa31066701abffcd06a8f9670155
+0635fee6028305e3facf03c6fb15fbcc
+04720415fd04055cfa07fe50004ff9c1
+ff8305d7fa2c00dafdcdfa6b04f5fc8e
+fb3f030afbebfc0a02f4fb0d058f01c8
+faedfe32009efa92057fff5801de0541
+fe6ffb13047afd5203ae03c7fd19047f
+02d8fbf104a601ddff440504fae2006e
+04bbffd001450492fbc6025afcbbfc63
+02d90379fd3e03a6fbc8fe2000e3fb6e
+ff04042dfbaafff8ff04fbb603f9fe0e
+fc460196fd8cfcb102adfcd703c301e5
+fcb1fe130125fc4e03e8003f00a703f3
+ffa0fc690376fec8020a0320fd6402b8
+0288fdb902d301f4feb80345fc7cff89
+032100a600100342fccf00dcfe6bfd08
+013102c3fd9001cffd9cfe0f0160fd2b
+fe830266fd4dff1f003afd1a02f1ff81
+fd660021ff40fd74025cfe9801e701f6
+fe83fe060192fe10024d0113ff87028f
+00c5fdcf0260003b005a025cfdc300f3
+0227ff80010401f9fe4d017efe1cfebb
+0177017dfef201d7fdf9ff650016fdd1
+ff8801fafdf40003ff72fe0a01ccfef9
+fe1d009cfeeefe56015ffe8901c200f3
+fe8efeb500e0fe4501e90063001301f4
+0058fe0801ebffdd00a301defe5e0114
+01e9ff4e012301a6feb40189fe3bff27
+01b3014cff2901ecfdf5ffabffcefdf3
+ffca0236fddb0057ff2afe0301b8feb5
+fde30113fe76fe450145fe23022300c1
+fdcefec900a4fd9f026b0010008a0251
+ffccfd530282ff26016f0230fe4401db
+022ffe31024301aafeed0286fd50ff92
+02ef00c9ffe90300fd1900a3febafd5e
+011a0306fd5801cafdaafde20181fd4b
+fe1602dcfcc5fed30065fcae0348ffa2
+fc520023ff04fc890320fe4502670299
+fd97fcf50263fcf7036c0190ff4a03a5
+0107fc070410001a00cc03f0fc7301ae
+0402fe6002700375fd370326fc54fe07
+03e50258fea40449fb92ffa8ff55fba9
+008004c3fb8b0194fd80fc13032ffcb6
+fc5d0372fbdbfd4101b2fb6a04cf009c
+fad2ff24ffa4fad904e5fe7e0287045f
+fd6cfb30040dfc6d045a0322fdff04e0
+025cfacb058a011a00310597faa8016d
+05c4fea9029c0540fb8803b3fb7afc7d
+04d003e0fd580577fa1efea3fffef9ff
+ffd5065df9cd0142fd5afa4c04dffc33
+fab103effb04fbb70303fa3d064101a0
+f96cfe1e0055f933069afed0029d0623
+fd60f96d05bffbfc052d04a6fca8060a
+03aef9b406e50228ff7b072ef8f90119
+0776fefd02a906fef9d40424faa1fafa
+0588056bfc000692f8bafd9c00b4f870
+ff1a07eaf81f00ecfd5af896068ffbc5
+f906044ffa4afa38044ff934079402a7
+f819fd11010cf7bf0845ff3202a207da
+fd64f7c3075efb9e05e40632fb57070e
+0506f8b108340334feb908aaf75400b4
+090dff68029e089df83a0477f9f1f974
--- /dev/null
+++ b/tests/cases/saturate_low/peaks.hex
@@ -0,0 +1,2 @@
+088479b5
+07f181b8
--- /dev/null
+++ b/tests/cases/saturate_low/config.hex
@@ -0,0 +1,8 @@
+00000000
+7baaaaaa
+0000001c
+6a000000
+00000018
+03000000
+00555555
+00000002
--- /dev/null
+++ b/tests/cases/saturate_low/expect_cand.hex
@@ -0,0 +1,2 @@
+0fdffcda84eac15a8aa6016d
+7a2004dc03b0fea4caae016e
--- /dev/null
+++ b/tests/cases/saturate_low/expect_retune.hex
@@ -0,0 +1,4 @@
+20000000
+7fffffff
+00080000
+00000001
--- /dev/null
+++ b/tests/cases/saturate_first/capture.hex
@@ -0,0 +1,512 @@
+023f0aca00760789001103d801300038
+0ecb0ada0c0b0cf708ab0dc7052e0cff
+0c3dfea60ef3010710640442105307b6
+ff7902ea01baffec04fcfe0208b0fd94
+045c0f37014b0d55ff3a0a42fe9806a4
+0ed208d90d9a0c1a0b240e8407d60fa4
+062fff4009d2000b0cc302360e8e055b
+fcbe08f8fd55054bff5b02100276ffef
+069110f0031410deffe90f54fda80c87
+0c3205f00cd909790bf40cd809ba0f87
+ff9d01750342007806f900fc0a2502ee
+fbce0e2ffa950acefade0723fc9c03cd
+07fb0fe604fa11a9018711f8fe4c10bc
+072a0324098905fd0a83098109eb0cff
+f9c504fefc880274001b012b03d8016a
+fc7f1181f9d30f3bf84c0c02f84c0862
+07c00c8a06040fa5033611b5ffcd125e
+00a30148042602c806c1057307fc08ec
+f5be0902f6dd058ef96a02cffcdc0152
+fe191212fab61189f7d00f8ff60d0c8f
+057307b205810b6404110ea80171110f
+f9b700e3fd7b0097010e01d003d80451
+f3fd0c71f3520905f42a058af66b02a1
+ffd00fbcfc8e1109f91110e1f6060f47
+012f029c02ff05e50364099d023c0d18
+f3be01f3f6d4fff8fa88ff5dfe33004d
+f4910e5ef2480bcaf1400872f1ca04f1
+00ac0ae9fe690dd0fb440f78f7d00fa5
+fb9efe53fec7007700df039601860745
+efdb03eaf18000c3f460fe8cf7f6fdb1
+f6ee0de0f3940cebf0fb0a97efb00768
+000e0493ff7a0838fd780b5cfa730d59
+f5dcfbb0f98efc05fcdafddeff2300d6
+eeab05e8ee7b0279efc8ff3ef267fcd0
+fa190acef69a0ba6f3220afef04b08fc
+fddefde0ff180179fec6053efd040891
+f10afadcf45ef974f801f97dfb64fb13
+f03f071bee490441edbf00d4eeb8fd7c
+fd10057dfa500802f6e00936f35208dc
+fa8bf834fd38fac1fea7fe42fe9d0211
+ee5afbb3f069f8dff380f72ef712f6ee
+f425069ff0eb0521eea10271edb9ff1a
+ff06fecdfdc1026dfb320525f7c806aa
+f6c7f471fa42f564fd1bf7b6fec9fb15
+ee64fd71eeb0f9fcf063f700f342f50b
+f94b0421f597046af2290331efa200b8
+ff79f8070003fbc4ff02ff61fc9c025a
+f3adf319f70cf23afa8bf2d2fd90f4e3
+f145ff2cefbefc03ef9df882f10af558
+fe93ffc3fb6401c9f7ad0267f4150176
+fe84f26f00a5f55c0177f8fa00bafca9
+f23ff427f4a6f1a2f7e6f066fb62f0ab
+f68c0010f386fe08f19efaf5f135f76e
+02dffa5500f1fd99fde5ffd2fa4300bb
+fca0ef02ffdaf0710237f3250349f69f
+f334f6d9f3f3f36af615f0a9f932ef14
+fd2cff77f96aff17f62ffd45f3fbfa5e
+0571f4d40543f88303a8fbdb00ccfe55
+fac5ee6ffe36edf9017def0c0412f180
+f6adfa45f593f6cef600f34bf7dcf04e
+03dafd62004dfec6fc86fea8f927fd0f
+060df08107a9f3a707d9f74d0686fac0
+f9d2f09bfc90ee72ffe6eda6034cee5e
+fc3bfd70f98afad6f826f76ef840f3d3
+0954fa2206ebfcf60393fe94ffc6fecd
+0513ee5d07fcf03109e4f3240a61f6ac
+fa84f4fffbccf194fe52ef2801a1edfc
+02f1ff77ff4bfe61fc66fbf8faaff8a4
+0cbff6ab0c0cfa2a09e8fd2b06b4ff08
+032cef0406a5ef0909c5f08e0bf0f344
+fd28fa7dfca6f6c8fda6f33dfffaf089
+098a000205e400b70232ffe9ff1afdba
+0d9cf3fb0ec2f7480e69fac30c8dfdde
+015df27c0471f0ac07f2f0580b38f181
+0184ffe4ff52fccdfe86f91fff40f57a
+0ec0ff0a0c08015a0873025804be01d5
+0c2ff3020ecff534104ef85a104cfbd1
+0079f8240253f4f6054df2db08c9f22d
+06d40420037b026a010fff87fffefbde
+119efd41106c00960de6030a0a8a0454
+0919f4650c98f4ee0f7af6d71145f9cf
+0101feee0121fb2702c8f7c7059ef56f
+0bfe06920859069a04ec05330250027a
+119bfb891244fef61176024d0f3504fe
+055cf83f08cdf6e20c63f71f0f82f8c4
+02fb0592017502210149fe5e02b7fad4
+0fdb06fa0cd408c70942092f05cc080d
+0edcfac21132fd57124500a311c40414
+0207fdf70480fb1d07d8f97a0b85f966
+060d0ad1031f089b0143055b00eb0191
+117005c50fcf08d30d040ae609910ba6
+0a03fb9b0d79fcb71029ff15118e0248
+fff904a400d100fd0318fdf00659fc09
+09410dcf05bc0d5d02a50b6a009f0859
+102803b91065073b0f1b0a6c0c8a0ccb
+0442fe5f07f0fda40b8efe720e6d009e
+ff6f0b06fe84076aff1603b70123007f
+0b900e3e085c0f9304e50f7901b60dd4
+0c3101cb0e3404c80ec9084a0dda0ba4
+feb902b501b900520559ff50090affe4
+005a0fc7fdd90d32fca909c3fcf9060b
+0c190c4b0a1c0f2f071510d703a01113
+062a00d4097902870bd605600cad08d7
+fa8c07dafc1d0469fedd01d7026a0097
+020e1211feb71122fc150ecdfa970b7e
+0a5408d20a0a0c6a08510f7205731179
+ff3d01560305014f068302b40912056d
+f85a0ca9f80c0917f9410590fbcd02d1
+03ad116a00581258fcf311befa1b0fba
+062d04de07bb083407c60bdf064c0f1e
+f8b9033dfc0a0176ffcd012e0364025c
+f8281002f6280d2df58c09a7f66b062d
+04530e1e01e710a3fe9f11ecfb3111be
+005e0164034b03b8052306f8057a0aa1
+f3d10624f5d1030ff8f1010afca20078
+f99e10fdf6730f98f42b0cfdf33a09a0
+034b08d402720c6a00380f36fd1710e6
+f9b4ff44fd6bffea0092020902a70528
+f1370904f1770584f329025cf6190021
+fbd40f35f8590fa1f5080e9cf2850c40
+008002dd0169067f00d80a2bfeda0d35
+f3a5febef726fda2fae2fdf9fe2cffd5
+f1500afdefc007eaef99047df0fc0131
+fde10aadfafc0cf8f7800dc0f4150d1a
+fc39fd4dfeb4001dffee03b1ffa60775
+ef5effb4f1c7fd0df513fba5f8cdfbb7
+f3b30b1ff0bb094eeed2066eee520301
+feed0463fd6a07d6faab0a5bf73c0b75
+f74bf93ffac7fa8efd79fd22fef200a6
+edba015fee69fdf5f087fb25f3a4f981
+f78608fcf3f308ecf0c2076aee8b04b5
+fe7efd74fec40137fd7a04c9faf20783
+f2def746f666f6bbf9f0f7b2fcc8fa11
+eef902e7edceff9aee24fc32efecf938
+fbc90492f87d065df4d40696f1730561
+fcabf70dfe9efa45ff21fdfffe2301a6
+f007f758f2acf528f620f44af9a5f4f5
+f2d8036ef01a011eee91fdf9ee89fa83
+ff5ffea0fd3701c6fa0703c2f65d045e
+f9fff27ffd22f446ff4bf742001bfaec
+ef9cf90af0c3f5cdf328f358f675f22a
+f8750250f4d8019ff1d3ff95effdfc8f
+0181f8310111fbe4ff2cff2afc21016c
+f759f06cfad8f05efe13f1e80071f4a3
+f203fb7af145f807f20cf49ef432f1ed
+fea3ff74fb17009ff7510035f422fe63
+01fef27a034ef5e10325f9940182fcfa
+f5b4f103f8a4ef36fc15eee1ff6deffe
+f6d5fdacf468fae3f363f773f3d1f3fe
+0436fb45018bfdf2fe06ff55fa3fff36
+010deebd03d2f0eb056df4210590f7c9
+f5eef3eaf78cf0c2fa4aeea6fda3edf1
+fd68fec1f9dafd75f730fae5f5d0f77e
+0812f69406f9fa1d048dfcf6012afe8f
+ff64edaa02d1ee1e05bef001079ef304
+f871f81ef835f47cf98cf127fc18eebe
+0460fe6d009efee1fcfefdcdfa10fb6d
+09c4f2850a8df60709cdf9900799fc8b
+fde6ef8d0117ee25048fee3607a7efc4
+fcfefc8ffb0ef95ffa8ef5b7fb95f23b
+0a84fcbb0777fed403cbff94001afec2
+095ff0350bbdf2c20cdbf60b0c68f99b
+fd78f3ebff90f10102a6ef44061ceefd
+02fc0038ffbbfe47fd89fb3bfcb2f78d
+0eb2fa2d0d1afd700a4affbe06b200ba
+075af05f0ab8f14c0d5df3860ec5f6b1
+fea3f9ebff13f63400fbf31003e4f0ff
+093902630580022702260075ffb3fd8c
+1041f7d0107efb470f40fe8f0cae011b
+04bcf3440829f2440ba7f2e00e81f4d5
+018a00410026fcb6004cf8f501edf5a1
+0e8902cb0b4204590793046a041c02fb
+0f13f68a1115f95311c0fcb710cc0018
+0270f87e050ff5e7086ff49c0bfdf4d6
+058f05ae02bb03360123ffcb010ffbfa
+11bd01ce0fc104ad0cab0681091206e0
+0bbff70a0ef7f874114ffb0d124ffe61
+013bff3e0256fb9904c9f8c10821f72a
+09ef094f065e0885036d0643019b02fd
+122e001a11f7038d1054069a0d7308ab
+072bf9d20ad0f9600e3efa8410d5fcef
+0180062200ce026d01b0fec103eefbb1
+0d910abc0a2f0bc3069f0b3d038e094f
+0facfeae115b01cd1178053d102a086c
+0287fe89059cfc670942fbb00cd5fc80
+031c0c0200d4091dffe80581007801c0
+0f6509f60d070c8809da0ddb064d0da8
+0acffe570de300350fd70333106206b0
+fec3047e008b01200386febf0729fdc2
+05700fb702270e5effb00bbafe770839
+0ead07b50e090b230bfd0de508ef0f8c
+0483ff840848ffbd0b91016a0dd8043d
+fcb80a79fcb006c9fe36035f00f500c3
+079410b1042e113e00ce1030fe1f0dda
+0b5a04d80c8a083e0c3a0bc40a7b0ec4
+fe1f0250019d00c8055e00bc08d1022e
+fc580f63fa9d0c3cfa4d0896fb90050f
+089b0efd05ec11370298121cff34116e
+05c60262088e04db0a0e082b0a0f0bcc
+f8c3063afb17034afe6a0184022f012d
+fd6f11fffa73103df86c0d4bf7d809bf
+07c10b31068a0e8a041d111200de1247
+fef90114029f020005a7044b076a0785
+f56a0a55f60706c4f81503b1fb3901b3
+ff2a11c5fbb211cff8931067f6500dbd
+04c00647056809f004840d6e02491038
+f82a0143fbcd006eff8a011302ac0326
+f4620d80f3260a3ef37106aaf5320378
+009d0eb9fda31099fa2d110bf6e30ff0
+fff70174024304730335080b029d0bb7
+f2a702d2f557005ff8e8ff3ffca6ff97
+f5860ed6f2c70ca6f1420996f1340611
+00f50967ff380ca2fc570ed2f8ed0f98
+fa1afdb4fd89ff4f0010021f014505b1
+ef6f04fef08c01a5f2f6ff0cf666fd9c
+f81d0da6f4a70d34f1ae0b5befdb086e
+ffc102d8ffb806aafe3b0a10fb860c7f
+f466fbadf80ffb77fb88fcc5fe43ff64
+eefd06edee41038feefc0025f12ffd5e
+fb3609daf7e00b42f44f0b30f12909a1
+fd00fc7afec3ffcdfeff0394fdcb0722
+f004fb7ef2fef995f693f907fa20fa14
+f14b07adeed70527edc001e5ee27fe6d
+fdd103fcfb8006f5f83a08aaf49b08e4
+f948f744fc55f96bfe49fc9dfecd005d
+edfafca9ef7af992f242f765f5b3f695
+f5910684f215058eef600350edf30024
+ff2bfd1efe7600e0fc5b03fbf92e0600
+f57cf43cf908f497fc37f676fe65f976
+eec6fe7fee7efb04efaef7c6f232f55c
+fac20363f71a0440f3820399f0940181
+ff08f6880020fa15ffacfddafdbe011b
+f2b3f39bf5e1f22cf96df233fcacf3be
+f266fff9f04bfd17efaaf99ff078f63d
+ffb5fe87fcda0103f94d022af59101c6
+fd9df16b0035f3eb0186f763015dfb21
+f1ecf524f3d2f246f6d0f085fa4bf02b
+f81c004af4c4fec9f267fc06f164f897
+0369f8d1020ffc4fff66fef9fbe70069
+fb8beebbfef6ef9e01b7f1e10350f51e
+f395f810f3bdf490f561f16ff82cef69
+fed1ff23fb0fff4ff788fe05f4edfb73
+0555f37305caf70b04abfa9d0236fd75
+f9d6eeeafd22edee0090ee73037ef05d
+f7b5fb6ef617f820f5eaf48df73ff14a
+053cfc800203fe62fe3efedafa9dfdc7
+0566ef91077ff262083af5e10775f976
+f957f1bafbabef22fed7edc7024dedea
+fdc0fe27faadfbf6f8c2f8caf849f532
+0a2ef8ed083dfc17052afe33017afef4
+040dee16073def5c0995f2010aa1f55a
+faa7f675fb69f2e4fd89f0080095ee4e
+04a2ff9c00ddff12fd99fd24fb74fa1a
+0cdaf5750cb2f8ff0b1cfc3c0838fe97
+0219ef870589ef0008e7eff30b7ef240
+fdf9fbe9fce9f84efd54f4a5ff37f18c
+0afdff7d078800c503c9008d0068fed3
+0d0df31f0eb4f6250ee5f9ab0d9cfcf1
+0095f3ab0361f16806ccf07d0a30f115
+02d000f8002dfe3dfed4fab9fefbf6fc
+0facfe160d5300d809fd02570649026e
+0b19f2c10e1cf4751015f74d10a6fabb
+003bf9bf019bf64e0432f3bc0793f275
+085904a204c2037701f300fa0056fd85
+11c2fc301126ffa10f1602780bfb0443
+07d8f4e30b68f4cc0e98f63810d8f8d5
+0165009d00f1fcd60212f939047bf66a
+0d56066009cf070b0635062b033a03e7
+10f5faa41234fddd11fc014e103a045a
+043ff95d0770f77a0b12f71e0e73f83b
+03ef06ef01d203d0012e00100204fc5e
+10b3063a0e0d08810aa00981070408ef
+0d9cfa531069fc7f11ffff9c121a030d
+0160ff8a035cfc550678fa380a1af97e
+07450b8c040609d401bf06ef00cf034c
+118004b7107607fa0e170a870ace0bcd
+0881fbd80c1bfc5e0f2afe5411120142
+ffdf0650002e028a01f1ff2f04e5fcd2
+0a630dd506e20def039d0c8c011a09d1
+0f8202af104a06180f9909840d820c3f
+02c5ff3b065dfdf20a0bfe290d44ffe2
+fff50c5efe7d0907fe810546000401d8
+0c590d8b09740f6a06030fe702a00ece
+0aeb01110d6603b60e88071c0e2c0a91
+fdb204060042014203b5ffaf077dffa5
+01491091fe720e6ffcc10b35fc650797
+0c4d0b250abe0e510806107e04b8114a
+048600aa081a01cd0ad1044d0c4d07a3
+fa230955fb1905bdfd7002cb00bf00fe
+031a1212ffb211affcad0fe1fab80ce3
+09c6078c0a0d0b2008d90e72066910e9
+fd9701bf015901200505020b07fd0451
+f8980dedf7b90a75f86106d4fa6d03cb
+048810ac0163122ffdef1228facf10aa
+050003c1071706db07ac0a7e06bd0dee
+f770042ffa7101f4fe0c010d01d301b0
+f8f710bbf68c0e4af54c0af6f5a4075e
+04ad0cca02ac0fc2ffaa1194fc3411ee
+feba00c90207029a04560597054c092f
+f31d0747f4a403fbf75c018efafa006d
+faaf10fcf7561028f4a40dfcf3280ad8
+0309074a02bb0afa00f40e2dfe1e1049
+f817ff43fbd3ff56ff4100ed01d203b7
+f1570a27f0fb06a5f21f034af4a900a8
+fce20e68f97e0f77f6070efcf31e0d16
+ff960165011604dc010f08a6ff8c0bfe
+f25dff5bf59ffdadf94dfd7ffcdbfeca
+f2190bb4f00b08e6ef530585f0250220
+fe990957fc090c0bf8ba0d71f5320d4c
+fae4fc4cfdcbfeaeff880219ffd405d5
+eeb200a1f0a3fdb1f3aefbc6f74bfb40
+f4ec0b38f1ac09e5ef450764ee3d0416
+ff0e02c0fe0e0660fbbc094ff8820afe
+f5def8e2f973f997fc81fbcbfe7ffefa
+edd2025fedeffef2ef85fbd7f25af9ae
+f8e0084af54d08dcf1dc07e0ef360593
+fe07fbd2fedeff89fe1a0338fc090652
+f1a9f79bf50bf67af8a1f6e2fbd6f8c6
+efd403aeee2400a9edd9fd30ef21f9f3
+fcdf0355f9e50599f6440670f2b205bd
+fbb9f5defe1cf8b9ff30fc4cfebd000c
+ef67f835f1abf5a3f4e7f437f86ff448
+f43903b1f11901e2ef17fefdee7efb86
+fff3fd12fe500071fb7502f6f7e2041a
+f8d8f1edfc2bf33dfec2f5c7000ef94a
+efbbfa30f054f6c4f24ff3e8f54ff23a
+fa0c01f5f65201daf303004df0affd8d
+017bf69a0196fa500038fddbfd90008c
+f649f0abf9b3f00dfd21f100ffdcf34e
+f2d8fc8df18df92df1cdf5b4f376f2a6
+0015fe7bfcb30039f8ed005bf574ff14
+0167f14a0336f46203a9f8080290fba6
+f51af1e6f7b3efa6fb05eeb9fe79ef46
+f841fe55f572fbf3f3d4f8b3f3baf52d
+0525f9f302ebfcf7ffa5fee2fbe4ff5a
+0013ee2c0325efec0537f2bd05f0f653
+f5f5f52af70df1d0f968ef46fc9dedf7
+ff13fee5fb61fe1cf84ffbeff66af8c5
+0853f52e07daf8d005e5fbef02d0fe27
+fe63ede901d3edc404fcef290758f1c6
+f929f971f867f5e0f926f25cfb48ef89
+05f7fdf20255feeefe8ffe75fb55fc89
+095df16c0aadf4ba0a7cf85108d7fb94
+fd27f08c0015ee930384ee1306d3ef1d
+fe52fd9efbe2fac2fad2f733fb49f38d
+0b9dfbc208effe430573ff8e01adff55
+0875efb90b37f1cf0ccdf4de0cfbf864
+fd3df560fee2f22b01a3efe70506ef10
+048e00c80114ff50fe66fc9ffd13f912
+0f1cf9080e18fc760badff2d084b00bc
+0634f09e09baf0ec0cb3f2be0e93f597
+ff0bfb87fee6f7c00042f45702ddf1d6
+0ac40247070e02a30385017700affef2
+0fddf6d510bafa311013fda00deb007f
+03b6f43906f5f2b80a8af2ac0dacf428
+027001a60094fe5c0037fa990148f702
+0f9b02240cb5042a091204c9057603e8
+0e10f5fa1095f86411bbfba2116aff1a
+01cef9ff0401f6f90730f5310ac4f4cf
+06e2068d03be049001a7016500effdb2
+122300ca10ac03f80df9063f0a7a0724
+0a5ef7300dd4f809109bfa3d121afd57
+012900e101bcfd2a03bff9f806c7f7d8
+0b4b098d07ab094d04710787021e0494
+11c4ff1b122d0290110a05cf0e96084c
+05d5faa40959f9a80cf4fa370ff4fc22
+020e07aa00d80424011f005702ddfd01
+0e960a410b6b0bcb07e10bd604890a66
+0e9dfdf910c100ca117b042c10bb078f
+017cffe50439fd4a07bffc080b65fc42
+04190d0901650a87ffed0729fff3035a
+0fc208fd0deb0be90af80dc207790e25
+0945fe160ca8ff900f19022e10390585
+fe4e0611ff8402880219ffb60589fe32
+0694100003220f3400480d04fe8e09ca
+0e5906840e3d0a030cb10d2409fc0f46
+02e6fff306a7ff970a3500ca0ced0339
+fcd70bf8fc4e0855fd3704baff9601bf
+0889103d0541114e01c710e1fed10f04
+0a4903cb0c0406fd0c430a8f0b0a0dd1
+fcc20347fff2014103b0009f0754018a
+fd0e1053fadf0d8ef9ff0a0afaaa066e
+090e0de206ca109403a511fd002d11ee
+043901be075e03c9096e06ec09fb0a81
+f7f70789f9d2044dfcd2020c00790120
+fe791244fb32110bf8ca0e8cf7a60b28
+078509c506ec0d5204e9104201ed11fa
+fd4a0115010001730458034406a60636
+f54b0b97f5540805f6e004b2f9a9023e
+0029114bfcbe11eff96b110ef6bf0ec6
+03e804e70517087204c60c1703040f3b
+f6ae01e4fa250071fdea008f015d0220
+f4f60e74f3320b6bf2ed07e3f4200485
+01490d88fe970fe9fb3f10e3f7d41063
+fe9500780152030c02cf067d02c80a3b
+f1b603cef3ff00faf74dff55fb0aff26
+f6960f19f38a0d74f1780aabf0d2073a
+011607d6ffe10b4ffd5e0df3fa0e0f44
+f885fd47fc20fe52ff1300b700d00416
+ef430616efc502a1f1c8ffadf4dcfdc9
+f9520d29f5cd0d55f2930bf9f033096a
+ff3c0141ffd00502fed1089ffc8a0b7e
+f2f9fbeef68ffb21fa35fbe1fd46fe0b
+ef9707ceee47049bee790124f01dfe09
+fc3d08b3f92a0aadf5890b2af22f0a21
+fbfefb22fe2dfe35ff0301e5fe51059a
+ef17fc3af1c0f9e2f52bf8d0f8d0f93a
+f2780808efa305fbedf802eaedcdff6b
+fe67026afc8205b5f98907eef5f808bb
+f7f5f692fb4af835fdbafb10feccfeaa
+edc8fdb2eecbfa66f122f7cef460f673
+f6ff0643f36305d9f0530409ee56011e
+ff1dfb70fef5ff38fd6002aafa8c0524
+f445f43bf7d0f406fb30f556fdc5f7fb
+ef6dff7bee90fc1aef27f8b9f12cf5e2
+fc1d0272f8a203ddf4f803c4f1b3023d
+fe6ef51a0005f87f0028fc38fec2ffb8
+f1e3f446f4bff256f83cf1c7fba4f2c0
+f3a7009df11bfe06efe4fabef02af73d
+00abfd1bfe400000fad701b3f71a01e9
+fca1f09eff83f2ad015cf5d501c8f986
+f1bff63cf328f315f5c9f0d6f925eff8
+f9c10063f624ff5af354fd00f1cef9ca
+03cdf7490301faf300c2fdf4fd85ffe9
+fa77eeaffdf0eefd0106f0bc031bf3af
+f427f94ff3baf5c5f4ddf270f743efe9
+0073fe96fcbcff55f90afe93f606fc6b
+0504f21d060cf592058af93b038afc6f
+f8fcefa2fc16ee0dff90ee0802beef6f
+f8f6fc67f6d0f964f610f5dcf6daf262
+067cfb6f038bfdcbfff2fed5fc35fe58
+0494eec40717f1340860f4840826f823
+f907f300fae9effdfdddee210144edae
+ff62fea3fc09fcfbf997fa18f88cf697
+0ac8f7a90966fb0906b2fd98032bfede
+02fcee120657eed7091bf0fa0ab0f416
+fb03f7f2fb36f44afcd1f10eff98eee1
+064aff770282ff86ff04fe21fc56fb6e
+0cc1f4480d2ff7ce0c1bfb3a09aafdf6
+0128f04f047def2707eeef880adef156
+fef7fd4afd50f9defd38f62afe8ef2c8
+0c52fed5091800a0056900f701cdffc5
+0c44f2660e70f5190f3df8810e7efbf2
+0004f5060268f24b05a6f0d5092cf0df
+043d01e00134ff9eff4ffc4cfef1f899
+1057fd1e0e8300210b83022607de02c3
+09eff2b40d2cf3e60fa0f65d10c5f99c
+0036fb71010af7c00338f4cc065df2ff
+09d004e7062f04520306024700e8ff1f
+11b0fb2511a2fe9a102401c10d560403
+068af58a0a1cf4ea0d8cf5c81034f7ff
+01f302310107fe840185faca0389f79b
+0e9006050b2e0739079506f10447052d
+102af9e411effcd5123f0045110f038e
+0343faa50629f84e09b2f7520d41f7e0
+04f9081602780557013a01cd018bfdfd
+115905570f25080e0be8098b08590991
+0c40fa170f6cfbd11183fe9f123101fd
+00e70132026ffdb60523fb1e08a4f9da
+08790c11050c0ae70265086e00e504fc
+116c03a210ee07160f0a09ef0c0b0bb5
+06f3fc400aa7fc380e03fda81067004a
+001107f0ffc604320104009c038ffdcf
+0b7a0d9808100e4904a30d7701c70b36
+0eaa01b9100804f90fe108730e440b84
+0172004304c0fe730886fe180bf8ff42
+00a80d9dfebd0a8dfe2406e0ff19033d
+0cfc0cb00a750f0a0728101103a20f8e
+097600840c6902c00e1405f20e480978
+fcdd056dfeea024e0226004505d2ffa2
+02501127ff2a0f86fcf80cacfc22091a
+0c3909ef0b400d5708f10feb05c41146
+02d100b20690014909a803590bb30663
+f9ed0ac3fa4b0716fc2403d6ff210195
+042a11db00b51210fd7810ccfb140e32
+08f7064509e109c809390d4b072d1031
+fc0d025fff9c01340363018e06b20357
+f9060f12f79b0bc8f7a8082ff93704d9
+05420fbc026311bcfef91252fba3115f
+03a902ca062c05910759091207060cad
+f659053ef8ea0294fc660128002c013d
+f9e11146f7110f45f5600c3df51708a3
+04d00b6403540ea6009e10f0fd5111e8
+fd11005b009d01ac0363043e04df07ab
+f2ba0880f3ab050ef5fd023ef94d008d
+fbc710caf84f1085f5490ed3f3530bfc
+028805be02cb097a01910ceaff0f0f7c
+f681ff72fa30fef9fdd6fffd00c60263
+f1aa0b29f0be07cef15d044bf365015b
+fdd10d6dfaa20f05f71e0f25f3ee0dcc
+fe87001000810349010d070500190a9d
+f13b000cf41efdf5f7bffd23fb69fdea
+f30f0c39f08109dcef4406a7ef870330
+ff1907d8fd000aecf9e90cd2f6640d4b
+f971fb7efcb8fd67feea007effc0042a
+ee4101a7efa8fe6af252fc15f5d2fb07
+f6340b07f2c00a4feff9082fee630528
+fef20106fe9104d3fcb4080ef9bc0a46
+f47af8c1f816f8e6fb70fa89fdd5fd6c
+ee270367edb6fffeeec2fca8f120fa16
+fa2b0779f6ab0890f3170822f00e064f
+fd58fa44feb4fdd4fe8d0197fcff0502
+f097f81bf3baf672f757f650fab6f7a4
+f0d2045deea20195edd2fe40ee8afadc
+fdd601ecfb3204a4f7b8060af41505e9
+faa8f4dbfd6cf744ff0efaa0ff27fe68
+eefbf934f0c8f63bf3acf452f730f3d4
+f5b503c5f24c027cefccffedeea2fca3
+0054fb66ff3aff0cfcc201e6f96b0395
+f79ff1a5fb1df25bfe0cf47cffe7f7aa
+f011fb50f00bf7d2f191f4b0f43ff279
+fb9b015ff7ea01e2f45b00ddf19ffe83
--- /dev/null
+++ b/tests/cases/saturate_first/peaks.hex
@@ -0,0 +1,2 @@
+088dfffa
+0788608a
--- /dev/null
+++ b/tests/cases/saturate_first/config.hex
@@ -0,0 +1,8 @@
+00000001
+7ba5dddd
+0000001c
+6a000000
+00000018
+03000000
+00555555
+00000002
--- /dev/null
+++ b/tests/cases/saturate_first/expect_cand.hex
@@ -0,0 +1,2 @@
+0017fffd0574fff44bdc015b
+0250044504c8bff444b40161
--- /dev/null
+++ b/tests/cases/saturate_first/expect_retune.hex
@@ -0,0 +1,4 @@
+3f9a38b6
+fff44b95
+00000000
+00000002
