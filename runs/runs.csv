run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,cells,record
r01,7a66b06,synthesis,,,,,,305000,18803,r01_trial_synthesis.rst
r02,9b94999,placement,0.697,0.000,-0.538,,,395345,18397,r02_first_placement.rst
r03,6782aa7,placement,0.484,0.000,-0.543,,,394487,18332,r03_placement_after_rtl_fixes.rst
r07,06cf620,gds,0.832,0.000,0.034,0,0,412972,19596,r07_first_gds.rst
r08,06cf620,signoff,0.832,0.000,0.034,0,0,412972,19588,r08_first_signoff.rst
r09,95f8722,route,,,,0,0,,,r09_overflow_after_rtl_change.rst
r10,b696056,signoff,0.499,0.000,0.059,0,0,406627,19774,r10_signoff.rst
r11,120ac97,signoff,0.499,0.000,0.059,0,0,406627,19774,r11_clean_signoff.rst
r12,f44a0ae,signoff,0.499,0.000,0.059,0,0,406627,19774,r12_review_cases.rst
r13,06a8515,signoff,0.499,0.000,0.059,0,0,406627,19774,r13_views_per_corner.rst
r15,cdec811,release,0.499,0.000,0.059,0,0,406627,19774,r15_release_1_0.rst
r14,cdec811,drc-full,,,,,0,,,r14_full_drc_deck.rst
r16,7da7025,eco-signoff,0.499,0.000,0.059,0,0,406701,20005,r16_eco_release_1_1.rst
r17,bdcaf7d,release,0.499,0.000,0.059,0,0,406701,20005,r17_release_1_1.rst
r18,ef85fd7,drc-latchup,,,,,0,,,r18_latchup_release_1_1.rst
r19,87f9dd7,eco-partial-signoff,0.488,0.000,0.059,0,,408140,19807,r19_eco_release_1_2_first.rst
r20,c4606d5,eco-signoff,0.488,0.000,0.059,0,0,408140,19807,r20_eco_release_1_2.rst
r21,8b4429d,release,0.488,0.000,0.059,0,0,408140,19807,r21_release_1_2.rst
r22,4d63964,drc-latchup,,,,,0,,,r22_latchup_release_1_2.rst
r23,72d259a,eco-signoff,0.481,0.000,0.059,0,0,432947,19807,r23_spares_release_1_3.rst
r24,178ff47,views,,,,,,,,r24_views_derated_arcs.rst
r25,19e5b5d,release,0.481,0.000,0.059,0,0,432947,19807,r25_release_1_3.rst
r26,19e5b5d,drc-full,,,,,0,,,r26_full_drc_release_1_3.rst
r27,5dc4fe6,eco-signoff,0.474,0.000,0.059,0,0,432947,19884,r27_fix_release_1_4.rst
r28,048a66a,release,0.474,0.000,0.059,0,0,432947,19884,r28_release_1_4.rst
r29,048a66a,drc-full,,,,,0,,,r29_full_drc_release_1_4.rst
r30,a981714,trial-placement,0.838,0.000,0.151,,,320957,20717,r30_trial_133.rst
r31,c8647a4,gds,0.199,0.000,0.069,0,0,444670,20709,r31_layout_133.rst
r32,c8647a4,signoff,0.199,0.000,0.069,0,0,444670,20709,r32_signoff_133.rst
r33,74b2792,release,0.199,0.000,0.069,0,0,444670,20709,r33_release_2_0.rst
r34,74b2792,drc-full,,,,,0,,,r34_full_drc_133.rst
r35,6069ad8,eco-signoff release 1.5,0.474,0.000,0.059,0,0,432947,20131,r35_fix_1_5_2_1.rst
r35,6069ad8,eco-signoff release 2.1,0.199,0.000,0.069,0,0,444670,20529,r35_fix_1_5_2_1.rst
r36,49b0422,release 1.5,0.474,0.000,0.059,0,0,432947,20131,r36_release_1_5_2_1.rst
r36,49b0422,release 2.1,0.199,0.000,0.069,0,0,444670,20529,r36_release_1_5_2_1.rst
