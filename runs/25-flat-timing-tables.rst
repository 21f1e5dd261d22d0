.. This file is generated: scripts/flat_budgets.py wrote it (build/flat_Y/budgets.rst) from the flat
.. timing run of run Y (runs/25) by tools/flat_timing.sh --out build/flat_Y. Do not edit.

Flat timing tables of run Y
===========================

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
     - -63.0
     - -7020.8
     - 518
     - -28.2
     - -9767.9
     - 1377
     - 0
   * - fast
     - 85.5
     - 0.0
     - 0
     - -45.5
     - -34823.8
     - 2638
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
     - 47.7
     - -37.4
     - 46.1
     - 79.4
     - -37.2
     - 96.4
     - partition setup over by 37.4; partition hold over by 37.2
   * - u_bank0
     - fb_*
     - output
     - 281
     - 109.5
     - -43.0
     - 85.1
     - 114.1
     - 14.0
     - 73.6
     - partition setup over by 43.0
   * - u_bank0
     - mu_*
     - input
     - 178
     - -14.6
     - -18.3
     - -85.1
     - 201.0
     - -17.7
     - 190.3
     - setup fails; partition setup over by 18.3; outside setup over by 85.1; partition hold over by 17.7
   * - u_bank0
     - mu_*
     - output
     - 325
     - 184.5
     - -59.4
     - 184.4
     - 91.2
     - 2.7
     - 61.3
     - partition setup over by 59.4
   * - u_bank0
     - rst_n
     - input
     - 1
     - 402.4
     - 142.4
     - 259.9
     - 140.3
     - 41.1
     - 99.2
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 445.3
     - 13.7
     - 384.1
     - yes
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 379.9
     - 67.8
     - 299.8
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 47.9
     - -20.3
     - -13.2
     - 219.1
     - -12.8
     - 201.7
     - partition setup over by 20.3; outside setup over by 13.2; partition hold over by 12.8
   * - u_bank0
     - xb_*
     - output
     - 521
     - 171.7
     - -17.3
     - 163.0
     - 77.7
     - -6.2
     - 61.6
     - partition setup over by 17.3; partition hold over by 6.2
   * - u_bank1
     - fb_*
     - input
     - 895
     - 172.4
     - -47.5
     - 181.6
     - 16.1
     - -50.1
     - 34.2
     - partition setup over by 47.5; partition hold over by 50.1
   * - u_bank1
     - fb_*
     - output
     - 281
     - 199.6
     - -83.5
     - 250.7
     - 48.9
     - 16.5
     - 23.1
     - partition setup over by 83.5
   * - u_bank1
     - mu_*
     - input
     - 178
     - 163.6
     - -43.7
     - 101.5
     - 72.3
     - -14.4
     - 78.2
     - partition setup over by 43.7; partition hold over by 14.4
   * - u_bank1
     - mu_*
     - output
     - 325
     - 200.5
     - -107.0
     - 233.9
     - 102.3
     - 2.0
     - 90.9
     - partition setup over by 107.0
   * - u_bank1
     - rst_n
     - input
     - 1
     - 373.1
     - 103.7
     - 269.4
     - 156.7
     - 60.6
     - 96.2
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 587.3
     - -1.4
     - 499.2
     - partition hold over by 1.4
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 787.3
     - 72.5
     - 700.0
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 151.6
     - -28.2
     - 115.1
     - 72.7
     - -22.9
     - 62.9
     - partition setup over by 28.2; partition hold over by 22.9
   * - u_bank1
     - xb_*
     - output
     - 521
     - 218.2
     - -38.7
     - 227.5
     - 28.6
     - -15.4
     - 35.8
     - partition setup over by 38.7; partition hold over by 15.4
   * - u_bank2
     - fb_*
     - input
     - 895
     - 107.1
     - -37.9
     - 108.7
     - 39.8
     - -44.4
     - 65.2
     - partition setup over by 37.9; partition hold over by 44.4
   * - u_bank2
     - fb_*
     - output
     - 281
     - 219.5
     - -71.8
     - 255.2
     - 17.0
     - 25.8
     - -22.8
     - partition setup over by 71.8; outside hold over by 22.8
   * - u_bank2
     - mu_*
     - input
     - 178
     - 196.9
     - -44.8
     - 143.8
     - 98.5
     - -11.6
     - 105.3
     - partition setup over by 44.8; partition hold over by 11.6
   * - u_bank2
     - mu_*
     - output
     - 325
     - 223.7
     - -109.2
     - 247.3
     - 63.6
     - -0.7
     - 30.7
     - partition setup over by 109.2; partition hold over by 0.7
   * - u_bank2
     - rst_n
     - input
     - 1
     - 345.7
     - 108.5
     - 233.4
     - 197.6
     - 65.5
     - 128.8
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 963.8
     - 6.0
     - 957.9
     - yes
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 1294.7
     - 76.9
     - 1217.3
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 91.7
     - -25.2
     - 81.5
     - 177.7
     - -18.2
     - 144.8
     - partition setup over by 25.2; partition hold over by 18.2
   * - u_bank2
     - xb_*
     - output
     - 521
     - 236.8
     - -27.5
     - 212.5
     - -7.3
     - -13.6
     - -8.3
     - partition setup over by 27.5; hold fails; partition hold over by 13.6; outside hold over by 8.3
   * - u_bank3
     - fb_*
     - input
     - 895
     - 51.9
     - -33.4
     - 24.1
     - 92.2
     - -39.0
     - 102.3
     - partition setup over by 33.4; partition hold over by 39.0
   * - u_bank3
     - fb_*
     - output
     - 281
     - 84.8
     - -44.2
     - 78.0
     - 75.2
     - 11.8
     - 50.1
     - partition setup over by 44.2
   * - u_bank3
     - mu_*
     - input
     - 178
     - 13.6
     - -17.8
     - -53.5
     - 214.8
     - -20.8
     - 218.4
     - partition setup over by 17.8; outside setup over by 53.5; partition hold over by 20.8
   * - u_bank3
     - mu_*
     - output
     - 325
     - 210.6
     - -60.7
     - 206.6
     - 114.4
     - -0.6
     - 93.9
     - partition setup over by 60.7; partition hold over by 0.6
   * - u_bank3
     - rst_n
     - input
     - 1
     - 395.6
     - 140.8
     - 254.7
     - 154.8
     - 37.8
     - 117.0
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 790.0
     - 8.9
     - 724.7
     - yes
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 1010.2
     - 63.0
     - 919.8
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 39.2
     - -23.0
     - -21.8
     - 287.3
     - -16.2
     - 242.3
     - partition setup over by 23.0; outside setup over by 21.8; partition hold over by 16.2
   * - u_bank3
     - xb_*
     - output
     - 521
     - 101.2
     - -27.6
     - 85.5
     - 78.3
     - -8.2
     - 69.7
     - partition setup over by 27.6; partition hold over by 8.2
   * - u_map
     - b0_*
     - input
     - 325
     - 186.4
     - 39.4
     - 119.7
     - 91.2
     - -47.7
     - 123.5
     - partition hold over by 47.7
   * - u_map
     - b0_*
     - output
     - 50
     - 184.0
     - 30.6
     - 153.5
     - 201.0
     - -15.0
     - 198.1
     - partition hold over by 15.0
   * - u_map
     - b1_*
     - input
     - 325
     - 200.5
     - 22.8
     - 115.2
     - 102.3
     - -29.8
     - 121.7
     - partition hold over by 29.8
   * - u_map
     - b1_*
     - output
     - 50
     - 346.7
     - 3.3
     - 313.0
     - 72.3
     - 18.1
     - 47.8
     - yes
   * - u_map
     - b2_*
     - input
     - 325
     - 223.7
     - -2.6
     - 140.9
     - 63.6
     - -35.3
     - 79.4
     - partition setup over by 2.6; partition hold over by 35.3
   * - u_map
     - b2_*
     - output
     - 50
     - 257.1
     - -12.5
     - 269.4
     - 98.5
     - -2.2
     - 94.2
     - partition setup over by 12.5; partition hold over by 2.2
   * - u_map
     - b3_*
     - input
     - 325
     - 226.0
     - 21.7
     - 141.1
     - 114.4
     - -44.8
     - 137.5
     - partition hold over by 44.8
   * - u_map
     - b3_*
     - output
     - 50
     - 153.1
     - 10.7
     - 138.0
     - 214.8
     - -5.3
     - 213.5
     - partition hold over by 5.3
   * - u_map
     - bank_*
     - output
     - 128
     - -14.6
     - 28.9
     - -94.0
     - 148.0
     - -11.0
     - 138.3
     - setup fails; outside setup over by 94.0; partition hold over by 11.0
   * - u_map
     - cfg_*
     - input
     - 344
     - 330.1
     - 9.2
     - 234.0
     - 47.6
     - -39.6
     - 72.9
     - partition hold over by 39.6
   * - u_map
     - cfg_*
     - output
     - 90
     - 408.5
     - -3.9
     - 344.6
     - 12.8
     - -7.5
     - -5.2
     - partition setup over by 3.9; partition hold over by 7.5; outside hold over by 5.2
   * - u_map
     - fab_*
     - input
     - 12
     - 386.8
     - 131.7
     - 216.8
     - 92.6
     - -23.3
     - 80.4
     - partition hold over by 23.3
   * - u_map
     - fab_*
     - output
     - 324
     - 211.3
     - 14.9
     - 71.4
     - 52.0
     - -12.0
     - 24.7
     - partition hold over by 12.0
   * - u_map
     - rst_n
     - input
     - 1
     - 369.7
     - 149.7
     - 220.0
     - 158.2
     - 39.0
     - 119.2
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 587.6
     - -1.2
     - 586.0
     - partition hold over by 1.2
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 715.4
     - 40.4
     - 675.0
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 305.2
     - 133.2
     - 168.3
     - 236.5
     - -12.1
     - 242.9
     - partition hold over by 12.1
   * - u_map
     - xb_*
     - output
     - 1
     - 255.1
     - 127.9
     - 126.1
     - 277.9
     - 18.5
     - 259.4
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
     - 302.9
     - 57.4
     - 215.5
     - 53.5
     - -22.5
     - 67.8
     - partition hold over by 22.5
   * - u_bank0
     - fb_*
     - output
     - 281
     - 407.8
     - 80.8
     - 278.1
     - 41.5
     - -13.7
     - 40.4
     - partition hold over by 13.7
   * - u_bank0
     - mu_*
     - input
     - 178
     - 327.2
     - 92.6
     - 187.0
     - 101.3
     - -13.9
     - 100.8
     - partition hold over by 13.9
   * - u_bank0
     - mu_*
     - output
     - 325
     - 391.7
     - 98.0
     - 279.1
     - 39.4
     - -16.4
     - 40.1
     - partition hold over by 16.4
   * - u_bank0
     - rst_n
     - input
     - 1
     - 605.4
     - 249.8
     - 355.6
     - 42.7
     - 18.2
     - 24.5
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 229.0
     - 5.4
     - 206.7
     - yes
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 226.3
     - 25.7
     - 194.4
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 355.9
     - 85.6
     - 211.7
     - 92.4
     - 0.1
     - 86.3
     - yes
   * - u_bank0
     - xb_*
     - output
     - 521
     - 420.5
     - 105.6
     - 300.3
     - 53.7
     - -18.7
     - 57.6
     - partition hold over by 18.7
   * - u_bank1
     - fb_*
     - input
     - 895
     - 382.0
     - 61.0
     - 300.8
     - 16.2
     - -26.0
     - 27.4
     - partition hold over by 26.0
   * - u_bank1
     - fb_*
     - output
     - 281
     - 435.2
     - 66.5
     - 368.7
     - 5.9
     - -5.1
     - 4.9
     - partition hold over by 5.1
   * - u_bank1
     - mu_*
     - input
     - 178
     - 437.0
     - 74.9
     - 297.6
     - 27.8
     - -8.6
     - 33.7
     - partition hold over by 8.6
   * - u_bank1
     - mu_*
     - output
     - 325
     - 437.0
     - 64.1
     - 342.8
     - 40.0
     - -13.1
     - 47.1
     - partition hold over by 13.1
   * - u_bank1
     - rst_n
     - input
     - 1
     - 565.9
     - 218.9
     - 347.0
     - 71.7
     - 45.2
     - 25.8
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 304.8
     - -0.5
     - 263.8
     - partition hold over by 0.5
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 420.7
     - 36.0
     - 373.2
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 435.9
     - 90.3
     - 292.9
     - 23.4
     - -1.4
     - 5.8
     - partition hold over by 1.4
   * - u_bank1
     - xb_*
     - output
     - 521
     - 454.3
     - 96.3
     - 338.9
     - 23.7
     - -20.3
     - 37.7
     - partition hold over by 20.3
   * - u_bank2
     - fb_*
     - input
     - 895
     - 314.3
     - 64.3
     - 234.3
     - 34.2
     - -23.4
     - 48.8
     - partition hold over by 23.4
   * - u_bank2
     - fb_*
     - output
     - 281
     - 432.0
     - 76.2
     - 355.7
     - -25.5
     - -2.7
     - -31.8
     - hold fails; partition hold over by 2.7; outside hold over by 31.8
   * - u_bank2
     - mu_*
     - input
     - 178
     - 452.1
     - 70.3
     - 316.1
     - 48.2
     - -11.6
     - 57.6
     - partition hold over by 11.6
   * - u_bank2
     - mu_*
     - output
     - 325
     - 447.0
     - 62.5
     - 347.4
     - 12.7
     - -14.9
     - 9.5
     - partition hold over by 14.9
   * - u_bank2
     - rst_n
     - input
     - 1
     - 545.5
     - 221.2
     - 324.3
     - 95.9
     - 47.7
     - 47.0
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 530.2
     - 3.9
     - 518.1
     - yes
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 702.0
     - 38.0
     - 663.5
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 380.7
     - 92.5
     - 245.9
     - 75.1
     - 0.9
     - 48.5
     - yes
   * - u_bank2
     - xb_*
     - output
     - 521
     - 466.5
     - 101.3
     - 334.2
     - 4.4
     - -18.6
     - 13.4
     - partition hold over by 18.6
   * - u_bank3
     - fb_*
     - input
     - 895
     - 269.4
     - 64.2
     - 192.3
     - 64.1
     - -20.9
     - 71.6
     - partition hold over by 20.9
   * - u_bank3
     - fb_*
     - output
     - 281
     - 392.1
     - 89.8
     - 265.3
     - 10.5
     - -11.9
     - 12.8
     - partition hold over by 11.9
   * - u_bank3
     - mu_*
     - input
     - 178
     - 351.6
     - 96.5
     - 199.9
     - 110.9
     - -11.2
     - 116.1
     - partition hold over by 11.2
   * - u_bank3
     - mu_*
     - output
     - 325
     - 397.4
     - 98.8
     - 281.1
     - 47.5
     - -13.6
     - 54.1
     - partition hold over by 13.6
   * - u_bank3
     - rst_n
     - input
     - 1
     - 592.8
     - 252.0
     - 340.7
     - 55.8
     - 19.1
     - 36.8
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 465.8
     - 5.1
     - 418.1
     - yes
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 547.3
     - 25.5
     - 511.6
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 340.4
     - 93.4
     - 195.9
     - 128.7
     - 0.9
     - 107.1
     - yes
   * - u_bank3
     - xb_*
     - output
     - 521
     - 391.7
     - 102.9
     - 263.0
     - 55.5
     - -17.1
     - 67.8
     - partition hold over by 17.1
   * - u_map
     - b0_*
     - input
     - 325
     - 450.6
     - 133.9
     - 307.1
     - 39.4
     - -26.6
     - 50.3
     - partition hold over by 26.6
   * - u_map
     - b0_*
     - output
     - 50
     - 449.5
     - 162.8
     - 286.7
     - 101.3
     - -27.1
     - 122.9
     - partition hold over by 27.1
   * - u_map
     - b1_*
     - input
     - 325
     - 437.0
     - 93.3
     - 283.4
     - 40.0
     - -13.5
     - 49.5
     - partition hold over by 13.5
   * - u_map
     - b1_*
     - output
     - 50
     - 538.3
     - 141.4
     - 371.3
     - 27.8
     - -11.8
     - 36.0
     - partition hold over by 11.8
   * - u_map
     - b2_*
     - input
     - 325
     - 447.0
     - 78.9
     - 299.1
     - 12.7
     - -14.9
     - 23.9
     - partition hold over by 14.9
   * - u_map
     - b2_*
     - output
     - 50
     - 483.5
     - 139.1
     - 342.9
     - 48.2
     - -18.4
     - 63.4
     - partition hold over by 18.4
   * - u_map
     - b3_*
     - input
     - 325
     - 462.6
     - 110.2
     - 318.4
     - 47.5
     - -21.7
     - 59.0
     - partition hold over by 21.7
   * - u_map
     - b3_*
     - output
     - 50
     - 428.0
     - 144.4
     - 279.4
     - 110.9
     - -20.1
     - 127.4
     - partition hold over by 20.1
   * - u_map
     - bank_*
     - output
     - 128
     - 327.2
     - 155.2
     - 136.9
     - 82.2
     - -24.9
     - 96.4
     - partition hold over by 24.9
   * - u_map
     - cfg_*
     - input
     - 344
     - 532.0
     - 151.8
     - 336.8
     - 28.1
     - -19.8
     - 35.5
     - partition hold over by 19.8
   * - u_map
     - cfg_*
     - output
     - 90
     - 579.1
     - 148.1
     - 396.2
     - -16.8
     - -20.8
     - -11.9
     - hold fails; partition hold over by 20.8; outside hold over by 11.9
   * - u_map
     - fab_*
     - input
     - 12
     - 562.0
     - 226.3
     - 311.4
     - 41.0
     - -12.9
     - 41.7
     - partition hold over by 12.9
   * - u_map
     - fab_*
     - output
     - 324
     - 484.4
     - 204.5
     - 214.1
     - 4.8
     - -22.8
     - 4.0
     - partition hold over by 22.8
   * - u_map
     - rst_n
     - input
     - 1
     - 545.8
     - 262.5
     - 283.3
     - 84.9
     - 19.0
     - 66.0
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 306.4
     - -12.4
     - 308.5
     - partition hold over by 12.4
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 348.8
     - 11.7
     - 336.1
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 506.8
     - 203.3
     - 303.2
     - 125.5
     - 0.8
     - 116.7
     - yes
   * - u_map
     - xb_*
     - output
     - 1
     - 441.8
     - 239.5
     - 202.3
     - 187.8
     - -10.4
     - 198.3
     - partition hold over by 10.4
