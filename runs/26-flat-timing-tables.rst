.. This file is generated: scripts/flat_budgets.py wrote it (build/flat_Z2/budgets.rst) from the flat
.. timing run of run Z (runs/26) on sign-off's parasitics of each corner, by
.. spm_top_SPEF=build/signoff/top_Z_timing/parasitics/%CORNER%.spef spm_bank_SIGNOFF=build/signoff/bank_whole12
.. spm_map_SIGNOFF=build/signoff/map_whole10 tools/flat_timing.sh --out build/flat_Z2. Do not edit.

Flat timing tables of run Z on sign-off's parasitics
=====================================================

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Setup failing endpoints
     - Hold WNS
     - Hold TNS
     - Hold failing endpoints
     - Loaded drivers without parasitics
   * - slow
     - -16.2
     - -775.9
     - 228
     - -4.0
     - -35.9
     - 20
     - 0
   * - fast
     - 79.2
     - 0.0
     - 0
     - -36.0
     - -33811.0
     - 2150
     - 0

.. list-table:: Partition ports at the slow corner (ps)
   :header-rows: 1

   * - Instance
     - Ports
     - Direction
     - Pins
     - Setup slack
     - Setup, partition share
     - Setup, outside share
     - Hold slack
     - Hold, partition share
     - Hold, outside share
     - Within budget
   * - u_bank0
     - fb_*
     - input
     - 895
     - 47.1
     - -43.1
     - 48.7
     - 71.8
     - -39.9
     - 96.2
     - partition setup over by 43.1; partition hold over by 39.9
   * - u_bank0
     - fb_*
     - output
     - 281
     - 107.1
     - -43.9
     - 78.2
     - 114.9
     - 7.0
     - 76.6
     - partition setup over by 43.9
   * - u_bank0
     - mu_*
     - input
     - 178
     - 6.7
     - -20.8
     - -60.6
     - 189.6
     - -23.0
     - 190.1
     - partition setup over by 20.8; outside setup over by 60.6; partition hold over by 23.0
   * - u_bank0
     - mu_*
     - output
     - 325
     - 168.0
     - -60.4
     - 170.3
     - 88.6
     - -3.4
     - 63.7
     - partition setup over by 60.4; partition hold over by 3.4
   * - u_bank0
     - rst_n
     - input
     - 1
     - 419.1
     - 142.3
     - 276.8
     - 121.8
     - 33.2
     - 88.5
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 439.8
     - 11.8
     - 378.3
     - yes
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 383.6
     - 62.4
     - 308.1
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 59.3
     - -23.3
     - 3.4
     - 203.3
     - -17.5
     - 187.0
     - partition setup over by 23.3; partition hold over by 17.5
   * - u_bank0
     - xb_*
     - output
     - 521
     - 169.0
     - -18.5
     - 159.1
     - 85.8
     - -12.1
     - 77.9
     - partition setup over by 18.5; partition hold over by 12.1
   * - u_bank1
     - fb_*
     - input
     - 895
     - 182.7
     - -62.9
     - 196.4
     - 11.8
     - -57.3
     - 38.7
     - partition setup over by 62.9; partition hold over by 57.3
   * - u_bank1
     - fb_*
     - output
     - 281
     - 210.4
     - -91.8
     - 265.2
     - 51.2
     - 6.0
     - 33.5
     - partition setup over by 91.8
   * - u_bank1
     - mu_*
     - input
     - 178
     - 170.1
     - -50.1
     - 118.0
     - 66.2
     - -21.4
     - 80.9
     - partition setup over by 50.1; partition hold over by 21.4
   * - u_bank1
     - mu_*
     - output
     - 325
     - 205.9
     - -112.2
     - 247.6
     - 98.4
     - -7.6
     - 96.0
     - partition setup over by 112.2; partition hold over by 7.6
   * - u_bank1
     - rst_n
     - input
     - 1
     - 378.0
     - 96.8
     - 281.2
     - 149.7
     - 52.1
     - 97.6
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 582.4
     - -8.6
     - 494.6
     - partition hold over by 8.6
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 795.1
     - 70.4
     - 688.9
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 175.6
     - -34.5
     - 148.3
     - 57.8
     - -31.4
     - 54.7
     - partition setup over by 34.5; partition hold over by 31.4
   * - u_bank1
     - xb_*
     - output
     - 521
     - 210.9
     - -41.8
     - 224.4
     - 37.9
     - -24.4
     - 55.6
     - partition setup over by 41.8; partition hold over by 24.4
   * - u_bank2
     - fb_*
     - input
     - 895
     - 56.0
     - -43.8
     - 57.1
     - 47.2
     - -42.2
     - 72.7
     - partition setup over by 43.8; partition hold over by 42.2
   * - u_bank2
     - fb_*
     - output
     - 281
     - 231.8
     - -68.1
     - 264.1
     - 4.5
     - 22.6
     - -35.3
     - partition setup over by 68.1; outside hold over by 35.3
   * - u_bank2
     - mu_*
     - input
     - 178
     - 187.3
     - -40.6
     - 138.0
     - 103.3
     - -12.7
     - 111.2
     - partition setup over by 40.6; partition hold over by 12.7
   * - u_bank2
     - mu_*
     - output
     - 325
     - 237.9
     - -103.5
     - 258.0
     - 48.6
     - -1.7
     - 17.3
     - partition setup over by 103.5; partition hold over by 1.7
   * - u_bank2
     - rst_n
     - input
     - 1
     - 351.1
     - 110.8
     - 236.6
     - 191.4
     - 66.2
     - 122.1
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 946.4
     - 8.7
     - 937.7
     - yes
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 1277.3
     - 78.0
     - 1198.3
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 104.0
     - -21.7
     - 91.5
     - 170.4
     - -17.4
     - 134.3
     - partition setup over by 21.7; partition hold over by 17.4
   * - u_bank2
     - xb_*
     - output
     - 521
     - 242.6
     - -22.9
     - 212.1
     - 17.6
     - -14.4
     - -7.2
     - partition setup over by 22.9; partition hold over by 14.4; outside hold over by 7.2
   * - u_bank3
     - fb_*
     - input
     - 895
     - 4.4
     - -33.9
     - -0.6
     - 102.1
     - -37.9
     - 111.8
     - partition setup over by 33.9; outside setup over by 0.6; partition hold over by 37.9
   * - u_bank3
     - fb_*
     - output
     - 281
     - 46.8
     - -41.7
     - 43.6
     - 65.0
     - 11.0
     - 36.9
     - partition setup over by 41.7
   * - u_bank3
     - mu_*
     - input
     - 178
     - 1.8
     - -14.8
     - -67.0
     - 221.2
     - -19.6
     - 225.9
     - partition setup over by 14.8; outside setup over by 67.0; partition hold over by 19.6
   * - u_bank3
     - mu_*
     - output
     - 325
     - 208.2
     - -55.3
     - 201.3
     - 95.6
     - -1.0
     - 77.8
     - partition setup over by 55.3; partition hold over by 1.0
   * - u_bank3
     - rst_n
     - input
     - 1
     - 394.8
     - 146.3
     - 248.5
     - 154.2
     - 35.6
     - 118.6
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 789.2
     - 12.7
     - 726.4
     - yes
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 1004.4
     - 63.2
     - 908.0
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 40.1
     - -20.6
     - -27.9
     - 285.9
     - -15.3
     - 233.7
     - partition setup over by 20.6; outside setup over by 27.9; partition hold over by 15.3
   * - u_bank3
     - xb_*
     - output
     - 521
     - 109.5
     - -24.2
     - 88.2
     - 80.7
     - -9.2
     - 72.1
     - partition setup over by 24.2; partition hold over by 9.2
   * - u_map
     - b0_*
     - input
     - 325
     - 198.2
     - 42.2
     - 132.1
     - 88.6
     - -47.8
     - 120.7
     - partition hold over by 47.8
   * - u_map
     - b0_*
     - output
     - 50
     - 192.9
     - 35.1
     - 157.7
     - 189.6
     - -17.0
     - 192.9
     - partition hold over by 17.0
   * - u_map
     - b1_*
     - input
     - 325
     - 205.9
     - 22.4
     - 121.0
     - 98.4
     - -29.4
     - 116.4
     - partition hold over by 29.4
   * - u_map
     - b1_*
     - output
     - 50
     - 351.0
     - 14.4
     - 312.7
     - 66.2
     - 14.8
     - 44.5
     - yes
   * - u_map
     - b2_*
     - input
     - 325
     - 237.9
     - 0.9
     - 155.7
     - 48.6
     - -32.9
     - 65.7
     - partition hold over by 32.9
   * - u_map
     - b2_*
     - output
     - 50
     - 255.4
     - -5.0
     - 260.4
     - 103.3
     - -4.5
     - 100.8
     - partition setup over by 5.0; partition hold over by 4.5
   * - u_map
     - b3_*
     - input
     - 325
     - 247.9
     - 20.1
     - 163.9
     - 95.6
     - -45.6
     - 123.2
     - partition hold over by 45.6
   * - u_map
     - b3_*
     - output
     - 50
     - 139.5
     - 10.7
     - 128.8
     - 221.2
     - -4.9
     - 220.3
     - partition hold over by 4.9
   * - u_map
     - bank_*
     - output
     - 128
     - 1.8
     - 32.3
     - -81.4
     - 146.5
     - -13.8
     - 139.6
     - outside setup over by 81.4; partition hold over by 13.8
   * - u_map
     - cfg_*
     - input
     - 344
     - 290.3
     - 12.8
     - 222.1
     - 42.6
     - -39.0
     - 67.2
     - partition hold over by 39.0
   * - u_map
     - cfg_*
     - output
     - 90
     - 320.8
     - -0.8
     - 210.0
     - 61.0
     - -9.3
     - 2.7
     - partition setup over by 0.8; partition hold over by 9.3
   * - u_map
     - fab_*
     - input
     - 12
     - 395.5
     - 132.7
     - 223.5
     - 80.5
     - -25.8
     - 71.7
     - partition hold over by 25.8
   * - u_map
     - fab_*
     - output
     - 324
     - 114.7
     - 20.6
     - -31.6
     - 69.5
     - -14.6
     - 30.8
     - outside setup over by 31.6; partition hold over by 14.6
   * - u_map
     - rst_n
     - input
     - 1
     - 381.6
     - 157.3
     - 224.4
     - 145.2
     - 32.2
     - 113.0
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 574.5
     - -1.2
     - 575.5
     - partition hold over by 1.2
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 642.3
     - 36.0
     - 606.4
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 325.9
     - 133.9
     - 188.1
     - 214.5
     - -13.7
     - 221.6
     - partition hold over by 13.7
   * - u_map
     - xb_*
     - output
     - 1
     - 239.5
     - 133.5
     - 103.0
     - 294.4
     - 13.8
     - 280.5
     - yes

.. list-table:: Partition ports at the fast corner (ps)
   :header-rows: 1

   * - Instance
     - Ports
     - Direction
     - Pins
     - Setup slack
     - Setup, partition share
     - Setup, outside share
     - Hold slack
     - Hold, partition share
     - Hold, outside share
     - Within budget
   * - u_bank0
     - fb_*
     - input
     - 895
     - 291.0
     - 52.6
     - 203.3
     - 46.2
     - -27.0
     - 67.4
     - partition hold over by 27.0
   * - u_bank0
     - fb_*
     - output
     - 281
     - 427.2
     - 78.4
     - 296.4
     - 40.1
     - -17.1
     - 43.5
     - partition hold over by 17.1
   * - u_bank0
     - mu_*
     - input
     - 178
     - 337.6
     - 91.1
     - 188.1
     - 96.6
     - -17.1
     - 101.5
     - partition hold over by 17.1
   * - u_bank0
     - mu_*
     - output
     - 325
     - 379.0
     - 95.3
     - 268.5
     - 37.1
     - -19.2
     - 39.8
     - partition hold over by 19.2
   * - u_bank0
     - rst_n
     - input
     - 1
     - 614.8
     - 249.4
     - 365.4
     - 31.5
     - 14.6
     - 16.9
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 229.4
     - 4.6
     - 205.0
     - yes
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 199.6
     - 24.8
     - 169.7
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 346.3
     - 82.2
     - 211.4
     - 83.1
     - -1.9
     - 78.6
     - partition hold over by 1.9
   * - u_bank0
     - xb_*
     - output
     - 521
     - 414.0
     - 104.1
     - 295.1
     - 61.6
     - -21.5
     - 68.5
     - partition hold over by 21.5
   * - u_bank1
     - fb_*
     - input
     - 895
     - 380.5
     - 55.5
     - 296.8
     - 11.4
     - -28.4
     - 26.3
     - partition hold over by 28.4
   * - u_bank1
     - fb_*
     - output
     - 281
     - 436.7
     - 64.4
     - 372.3
     - 9.4
     - -9.0
     - 10.4
     - partition hold over by 9.0
   * - u_bank1
     - mu_*
     - input
     - 178
     - 433.9
     - 72.0
     - 299.3
     - 22.3
     - -13.6
     - 31.9
     - partition hold over by 13.6
   * - u_bank1
     - mu_*
     - output
     - 325
     - 432.8
     - 59.8
     - 344.5
     - 39.9
     - -16.8
     - 49.6
     - partition hold over by 16.8
   * - u_bank1
     - rst_n
     - input
     - 1
     - 570.9
     - 214.4
     - 356.5
     - 63.9
     - 43.3
     - 19.9
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 302.7
     - -3.8
     - 260.7
     - partition hold over by 3.8
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 435.1
     - 40.7
     - 371.9
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 449.3
     - 84.7
     - 312.2
     - 10.5
     - -4.5
     - -4.7
     - partition hold over by 4.5; outside hold over by 4.7
   * - u_bank1
     - xb_*
     - output
     - 521
     - 443.4
     - 95.3
     - 330.2
     - 32.6
     - -24.0
     - 51.1
     - partition hold over by 24.0
   * - u_bank2
     - fb_*
     - input
     - 895
     - 299.1
     - 61.5
     - 217.3
     - 40.5
     - -23.4
     - 56.7
     - partition hold over by 23.4
   * - u_bank2
     - fb_*
     - output
     - 281
     - 436.7
     - 73.9
     - 362.8
     - -36.0
     - -4.9
     - -40.2
     - hold fails; partition hold over by 4.9; outside hold over by 40.2
   * - u_bank2
     - mu_*
     - input
     - 178
     - 442.7
     - 71.4
     - 310.8
     - 52.5
     - -13.6
     - 63.8
     - partition hold over by 13.6
   * - u_bank2
     - mu_*
     - output
     - 325
     - 452.5
     - 61.5
     - 354.8
     - 3.5
     - -16.6
     - 4.4
     - partition hold over by 16.6
   * - u_bank2
     - rst_n
     - input
     - 1
     - 547.1
     - 219.1
     - 328.0
     - 92.9
     - 48.2
     - 43.5
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 523.5
     - 3.5
     - 512.7
     - yes
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 737.3
     - 39.5
     - 697.5
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 379.5
     - 88.9
     - 254.0
     - 69.9
     - 0.1
     - 44.3
     - yes
   * - u_bank2
     - xb_*
     - output
     - 521
     - 466.8
     - 102.8
     - 333.4
     - 17.4
     - -21.3
     - 16.3
     - partition hold over by 21.3
   * - u_bank3
     - fb_*
     - input
     - 895
     - 252.2
     - 60.2
     - 173.8
     - 73.5
     - -20.9
     - 81.8
     - partition hold over by 20.9
   * - u_bank3
     - fb_*
     - output
     - 281
     - 373.2
     - 88.7
     - 258.6
     - 5.9
     - -13.7
     - 3.6
     - partition hold over by 13.7
   * - u_bank3
     - mu_*
     - input
     - 178
     - 338.6
     - 96.2
     - 187.7
     - 118.0
     - -12.5
     - 124.9
     - partition hold over by 12.5
   * - u_bank3
     - mu_*
     - output
     - 325
     - 394.8
     - 97.5
     - 279.2
     - 37.1
     - -15.2
     - 44.6
     - partition hold over by 15.2
   * - u_bank3
     - rst_n
     - input
     - 1
     - 589.9
     - 253.0
     - 336.9
     - 57.3
     - 16.8
     - 40.5
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 472.2
     - 5.3
     - 424.1
     - yes
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 550.8
     - 25.5
     - 509.8
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 326.8
     - 90.9
     - 187.5
     - 129.6
     - 0.1
     - 104.2
     - yes
   * - u_bank3
     - xb_*
     - output
     - 521
     - 393.8
     - 102.6
     - 264.3
     - 56.4
     - -18.8
     - 71.5
     - partition hold over by 18.8
   * - u_map
     - b0_*
     - input
     - 325
     - 454.4
     - 133.2
     - 313.2
     - 37.1
     - -27.2
     - 48.9
     - partition hold over by 27.2
   * - u_map
     - b0_*
     - output
     - 50
     - 450.6
     - 163.4
     - 287.2
     - 96.6
     - -28.4
     - 119.3
     - partition hold over by 28.4
   * - u_map
     - b1_*
     - input
     - 325
     - 432.8
     - 93.9
     - 280.8
     - 39.9
     - -14.8
     - 48.2
     - partition hold over by 14.8
   * - u_map
     - b1_*
     - output
     - 50
     - 541.1
     - 146.2
     - 372.4
     - 22.3
     - -14.3
     - 32.0
     - partition hold over by 14.3
   * - u_map
     - b2_*
     - input
     - 325
     - 452.5
     - 81.5
     - 306.0
     - 3.5
     - -16.4
     - 14.4
     - partition hold over by 16.4
   * - u_map
     - b2_*
     - output
     - 50
     - 479.9
     - 142.3
     - 336.4
     - 52.5
     - -20.0
     - 68.8
     - partition hold over by 20.0
   * - u_map
     - b3_*
     - input
     - 325
     - 461.3
     - 102.3
     - 331.1
     - 37.1
     - -23.1
     - 49.1
     - partition hold over by 23.1
   * - u_map
     - b3_*
     - output
     - 50
     - 414.8
     - 143.0
     - 270.1
     - 118.0
     - -20.7
     - 134.8
     - partition hold over by 20.7
   * - u_map
     - bank_*
     - output
     - 128
     - 337.6
     - 155.6
     - 153.2
     - 81.6
     - -26.7
     - 97.6
     - partition hold over by 26.7
   * - u_map
     - cfg_*
     - input
     - 344
     - 515.5
     - 152.7
     - 330.1
     - 24.2
     - -19.4
     - 32.7
     - partition hold over by 19.4
   * - u_map
     - cfg_*
     - output
     - 90
     - 543.8
     - 147.9
     - 329.3
     - 18.3
     - -21.9
     - -5.5
     - partition hold over by 21.9; outside hold over by 5.5
   * - u_map
     - fab_*
     - input
     - 12
     - 565.8
     - 227.2
     - 315.1
     - 34.9
     - -14.9
     - 38.0
     - partition hold over by 14.9
   * - u_map
     - fab_*
     - output
     - 324
     - 438.4
     - 206.5
     - 165.4
     - 16.4
     - -24.6
     - 10.1
     - partition hold over by 24.6
   * - u_map
     - rst_n
     - input
     - 1
     - 551.1
     - 265.3
     - 285.7
     - 77.6
     - 14.8
     - 62.8
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 301.6
     - -12.8
     - 305.6
     - partition hold over by 12.8
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 344.9
     - 8.8
     - 335.1
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 520.5
     - 202.9
     - 317.2
     - 110.6
     - -0.7
     - 103.2
     - partition hold over by 0.7
   * - u_map
     - xb_*
     - output
     - 1
     - 421.7
     - 241.1
     - 180.7
     - 202.3
     - -13.9
     - 216.2
     - partition hold over by 13.9
