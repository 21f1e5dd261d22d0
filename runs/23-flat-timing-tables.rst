.. This file is generated: scripts/flat_budgets.py wrote it (build/flat_U/budgets.rst) from the flat
.. timing run of run U (runs/23) by tools/flat_timing.sh --out build/flat_U. Do not edit.

Flat timing tables of run U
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
     - -49.9
     - -45358.9
     - 4145
     - -26.4
     - -316.9
     - 58
     - 0
   * - fast
     - 52.6
     - 0.0
     - 0
     - -32.9
     - -13062.2
     - 1660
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
     - 106.0
     - -47.0
     - 90.1
     - 63.0
     - -24.0
     - 74.8
     - partition setup over by 47.0; partition hold over by 24.0
   * - u_bank0
     - fb_*
     - output
     - 281
     - 105.6
     - -13.7
     - 60.1
     - 107.7
     - 16.4
     - 62.0
     - partition setup over by 13.7
   * - u_bank0
     - mu_*
     - input
     - 178
     - 4.3
     - -36.2
     - -44.3
     - 263.1
     - -18.5
     - 229.4
     - partition setup over by 36.2; outside setup over by 44.3; partition hold over by 18.5
   * - u_bank0
     - mu_*
     - output
     - 325
     - 139.4
     - -37.4
     - 115.9
     - 81.6
     - -3.5
     - 73.1
     - partition setup over by 37.4; partition hold over by 3.5
   * - u_bank0
     - rst_n
     - input
     - 1
     - 422.4
     - 111.4
     - 311.0
     - 133.9
     - 72.5
     - 61.4
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 401.8
     - -9.4
     - 382.5
     - partition hold over by 9.4
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 402.4
     - 77.6
     - 311.6
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 62.5
     - -34.1
     - 3.7
     - 174.0
     - -21.7
     - 174.1
     - partition setup over by 34.1; partition hold over by 21.7
   * - u_bank0
     - xb_*
     - output
     - 521
     - 163.7
     - -5.4
     - 126.2
     - 85.7
     - 0.4
     - 66.8
     - partition setup over by 5.4
   * - u_bank1
     - fb_*
     - input
     - 895
     - 42.0
     - -116.8
     - 115.5
     - 25.8
     - -26.1
     - 37.3
     - partition setup over by 116.8; partition hold over by 26.1
   * - u_bank1
     - fb_*
     - output
     - 281
     - 278.4
     - -61.6
     - 305.8
     - 32.1
     - 31.6
     - -7.1
     - partition setup over by 61.6; outside hold over by 7.1
   * - u_bank1
     - mu_*
     - input
     - 178
     - 115.0
     - -91.7
     - 121.2
     - 155.2
     - -24.1
     - 103.4
     - partition setup over by 91.7; partition hold over by 24.1
   * - u_bank1
     - mu_*
     - output
     - 325
     - 218.9
     - -89.6
     - 233.2
     - 32.9
     - -8.9
     - 29.6
     - partition setup over by 89.6; partition hold over by 8.9
   * - u_bank1
     - rst_n
     - input
     - 1
     - 289.5
     - 91.5
     - 198.0
     - 230.4
     - 79.3
     - 151.1
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 526.9
     - -14.9
     - 520.4
     - partition hold over by 14.9
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 782.4
     - 94.3
     - 678.1
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 160.2
     - -40.1
     - 95.7
     - 48.8
     - -28.8
     - 57.7
     - partition setup over by 40.1; partition hold over by 28.8
   * - u_bank1
     - xb_*
     - output
     - 521
     - 256.5
     - -15.0
     - 233.2
     - 62.9
     - -9.0
     - 26.1
     - partition setup over by 15.0; partition hold over by 9.0
   * - u_bank2
     - fb_*
     - input
     - 895
     - 43.7
     - -115.3
     - 119.3
     - 49.2
     - -22.8
     - 50.6
     - partition setup over by 115.3; partition hold over by 22.8
   * - u_bank2
     - fb_*
     - output
     - 281
     - 199.9
     - -65.3
     - 255.2
     - 29.5
     - 30.4
     - -13.4
     - partition setup over by 65.3; outside hold over by 13.4
   * - u_bank2
     - mu_*
     - input
     - 178
     - 170.1
     - -44.1
     - 167.2
     - 124.0
     - -17.4
     - 103.0
     - partition setup over by 44.1; partition hold over by 17.4
   * - u_bank2
     - mu_*
     - output
     - 325
     - 211.2
     - -40.0
     - 214.6
     - 17.7
     - -5.7
     - 4.0
     - partition setup over by 40.0; partition hold over by 5.7
   * - u_bank2
     - rst_n
     - input
     - 1
     - 338.9
     - 91.0
     - 245.9
     - 204.9
     - 82.7
     - 120.4
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 917.9
     - -15.1
     - 906.7
     - partition hold over by 15.1
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 834.3
     - 90.0
     - 739.9
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 137.3
     - -31.6
     - 66.6
     - 73.1
     - -24.8
     - 82.2
     - partition setup over by 31.6; partition hold over by 24.8
   * - u_bank2
     - xb_*
     - output
     - 521
     - 182.1
     - -10.1
     - 144.7
     - 44.1
     - -6.3
     - 17.8
     - partition setup over by 10.1; partition hold over by 6.3
   * - u_bank3
     - fb_*
     - input
     - 895
     - 54.5
     - -53.3
     - 17.6
     - 116.6
     - -20.8
     - 102.5
     - partition setup over by 53.3; partition hold over by 20.8
   * - u_bank3
     - fb_*
     - output
     - 281
     - 90.1
     - -13.0
     - 91.8
     - 44.0
     - 15.2
     - 20.0
     - partition setup over by 13.0
   * - u_bank3
     - mu_*
     - input
     - 178
     - 13.2
     - -29.9
     - -37.1
     - 242.5
     - -19.8
     - 227.9
     - partition setup over by 29.9; outside setup over by 37.1; partition hold over by 19.8
   * - u_bank3
     - mu_*
     - output
     - 325
     - 165.7
     - -41.5
     - 138.4
     - 75.3
     - -5.2
     - 69.6
     - partition setup over by 41.5; partition hold over by 5.2
   * - u_bank3
     - rst_n
     - input
     - 1
     - 452.1
     - 110.7
     - 341.4
     - 110.4
     - 68.9
     - 41.6
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 770.4
     - -10.5
     - 770.5
     - partition hold over by 10.5
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 998.6
     - 69.7
     - 928.9
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 51.9
     - -34.2
     - -8.5
     - 216.7
     - -19.0
     - 214.3
     - partition setup over by 34.2; outside setup over by 8.5; partition hold over by 19.0
   * - u_bank3
     - xb_*
     - output
     - 521
     - 146.6
     - -14.1
     - 107.8
     - 106.3
     - -2.7
     - 77.0
     - partition setup over by 14.1; partition hold over by 2.7
   * - u_map
     - b0_*
     - input
     - 325
     - 219.8
     - 12.0
     - 206.6
     - 81.6
     - -25.5
     - 79.1
     - partition hold over by 25.5
   * - u_map
     - b0_*
     - output
     - 50
     - 101.7
     - -19.2
     - 88.9
     - 263.1
     - 7.8
     - 226.1
     - partition setup over by 19.2
   * - u_map
     - b1_*
     - input
     - 325
     - 218.9
     - -13.1
     - 157.0
     - 32.9
     - -32.3
     - 59.1
     - partition setup over by 13.1; partition hold over by 32.3
   * - u_map
     - b1_*
     - output
     - 50
     - 260.5
     - -67.4
     - 255.1
     - 155.2
     - 23.7
     - 94.9
     - partition setup over by 67.4
   * - u_map
     - b2_*
     - input
     - 325
     - 305.2
     - 5.5
     - 224.4
     - 17.7
     - -29.8
     - 46.5
     - partition hold over by 29.8
   * - u_map
     - b2_*
     - output
     - 50
     - 314.1
     - 36.8
     - 252.6
     - 124.0
     - 0.2
     - 92.0
     - yes
   * - u_map
     - b3_*
     - input
     - 325
     - 249.9
     - 7.6
     - 208.5
     - 75.3
     - -43.9
     - 96.0
     - partition hold over by 43.9
   * - u_map
     - b3_*
     - output
     - 50
     - 88.3
     - -3.1
     - 48.7
     - 242.5
     - 2.0
     - 235.9
     - partition setup over by 3.1
   * - u_map
     - bank_*
     - output
     - 128
     - 4.3
     - 38.9
     - -88.6
     - 204.6
     - -9.1
     - 183.7
     - outside setup over by 88.6; partition hold over by 9.1
   * - u_map
     - cfg_*
     - input
     - 344
     - 316.2
     - 35.9
     - 231.0
     - 67.4
     - -34.8
     - 54.7
     - partition hold over by 34.8
   * - u_map
     - cfg_*
     - output
     - 90
     - 283.9
     - 6.3
     - 199.2
     - 60.1
     - -3.0
     - 12.0
     - partition hold over by 3.0
   * - u_map
     - fab_*
     - input
     - 12
     - 398.7
     - 159.5
     - 218.6
     - 115.7
     - -37.3
     - 139.2
     - partition hold over by 37.3
   * - u_map
     - fab_*
     - output
     - 324
     - 141.6
     - 16.3
     - -43.2
     - 88.9
     - 15.2
     - 48.8
     - outside setup over by 43.2
   * - u_map
     - rst_n
     - input
     - 1
     - 421.8
     - 135.4
     - 286.4
     - 107.4
     - 40.7
     - 66.7
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 594.0
     - 35.6
     - 558.4
     - yes
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 716.3
     - 37.3
     - 615.9
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 276.5
     - 137.9
     - 138.5
     - 242.5
     - -28.8
     - 271.2
     - partition hold over by 28.8
   * - u_map
     - xb_*
     - output
     - 1
     - 126.8
     - 138.7
     - -11.9
     - 388.1
     - 20.7
     - 367.4
     - outside setup over by 11.9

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
     - 330.4
     - 58.5
     - 231.1
     - 45.5
     - -12.3
     - 48.9
     - partition hold over by 12.3
   * - u_bank0
     - fb_*
     - output
     - 281
     - 415.2
     - 113.1
     - 282.6
     - 32.5
     - 2.5
     - 14.8
     - yes
   * - u_bank0
     - mu_*
     - input
     - 178
     - 317.8
     - 49.9
     - 205.1
     - 153.7
     - -16.9
     - 120.7
     - partition hold over by 16.9
   * - u_bank0
     - mu_*
     - output
     - 325
     - 377.2
     - 92.9
     - 247.1
     - 30.4
     - -9.6
     - 36.3
     - partition hold over by 9.6
   * - u_bank0
     - rst_n
     - input
     - 1
     - 611.8
     - 232.6
     - 379.2
     - 40.8
     - 38.4
     - 2.4
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 206.9
     - -15.3
     - 201.1
     - partition hold over by 15.3
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 202.8
     - 28.0
     - 167.9
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 374.0
     - 87.9
     - 211.3
     - 79.9
     - -14.4
     - 75.9
     - partition hold over by 14.4
   * - u_bank0
     - xb_*
     - output
     - 521
     - 424.2
     - 122.6
     - 283.8
     - 46.5
     - -10.1
     - 43.3
     - partition hold over by 10.1
   * - u_bank1
     - fb_*
     - input
     - 895
     - 396.1
     - 51.9
     - 307.6
     - 13.2
     - -16.4
     - 23.6
     - partition hold over by 16.4
   * - u_bank1
     - fb_*
     - output
     - 281
     - 496.2
     - 79.9
     - 401.1
     - 4.6
     - 14.8
     - -17.8
     - outside hold over by 17.8
   * - u_bank1
     - mu_*
     - input
     - 178
     - 387.8
     - 7.9
     - 297.0
     - 89.7
     - -19.0
     - 44.5
     - partition hold over by 19.0
   * - u_bank1
     - mu_*
     - output
     - 325
     - 450.5
     - 53.4
     - 343.5
     - 5.8
     - -13.6
     - 10.8
     - partition hold over by 13.6
   * - u_bank1
     - rst_n
     - input
     - 1
     - 497.1
     - 214.6
     - 282.5
     - 130.6
     - 51.1
     - 79.4
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 280.6
     - -17.0
     - 277.8
     - partition hold over by 17.0
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 415.2
     - 45.4
     - 365.7
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 428.2
     - 89.2
     - 280.0
     - 3.1
     - -17.6
     - 9.1
     - partition hold over by 17.6
   * - u_bank1
     - xb_*
     - output
     - 521
     - 485.9
     - 113.8
     - 349.4
     - 32.4
     - -14.0
     - 20.9
     - partition hold over by 14.0
   * - u_bank2
     - fb_*
     - input
     - 895
     - 337.1
     - 56.8
     - 255.0
     - 23.5
     - -15.3
     - 32.0
     - partition hold over by 15.3
   * - u_bank2
     - fb_*
     - output
     - 281
     - 438.1
     - 81.6
     - 355.9
     - -1.1
     - 13.9
     - -20.3
     - hold fails; outside hold over by 20.3
   * - u_bank2
     - mu_*
     - input
     - 178
     - 406.3
     - 42.1
     - 330.2
     - 78.7
     - -12.9
     - 50.0
     - partition hold over by 12.9
   * - u_bank2
     - mu_*
     - output
     - 325
     - 454.4
     - 96.7
     - 340.2
     - -5.2
     - -11.3
     - -5.4
     - hold fails; partition hold over by 11.3; outside hold over by 5.4
   * - u_bank2
     - rst_n
     - input
     - 1
     - 519.3
     - 214.5
     - 303.7
     - 122.0
     - 54.0
     - 67.1
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 498.7
     - -16.4
     - 487.5
     - partition hold over by 16.4
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 492.9
     - 41.6
     - 433.0
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 391.5
     - 90.0
     - 244.9
     - 17.2
     - -13.9
     - 22.9
     - partition hold over by 13.9
   * - u_bank2
     - xb_*
     - output
     - 521
     - 441.0
     - 115.3
     - 298.8
     - 23.6
     - -12.3
     - 16.1
     - partition hold over by 12.3
   * - u_bank3
     - fb_*
     - input
     - 895
     - 269.5
     - 55.1
     - 172.5
     - 66.1
     - -12.4
     - 63.8
     - partition hold over by 12.4
   * - u_bank3
     - fb_*
     - output
     - 281
     - 393.6
     - 114.2
     - 271.6
     - 5.9
     - 1.4
     - -1.4
     - outside hold over by 1.4
   * - u_bank3
     - mu_*
     - input
     - 178
     - 325.9
     - 54.3
     - 219.3
     - 140.3
     - -16.0
     - 115.3
     - partition hold over by 16.0
   * - u_bank3
     - mu_*
     - output
     - 325
     - 389.0
     - 94.3
     - 254.9
     - 27.4
     - -9.4
     - 29.7
     - partition hold over by 9.4
   * - u_bank3
     - rst_n
     - input
     - 1
     - 613.5
     - 233.3
     - 379.5
     - 41.9
     - 38.2
     - 3.0
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 431.7
     - -13.8
     - 438.2
     - partition hold over by 13.8
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 539.3
     - 24.1
     - 515.0
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 332.9
     - 92.4
     - 196.0
     - 94.4
     - -10.3
     - 90.5
     - partition hold over by 10.3
   * - u_bank3
     - xb_*
     - output
     - 521
     - 423.3
     - 115.9
     - 274.8
     - 61.3
     - -10.5
     - 55.9
     - partition hold over by 10.5
   * - u_map
     - b0_*
     - input
     - 325
     - 450.8
     - 107.9
     - 328.3
     - 30.4
     - -15.3
     - 30.0
     - partition hold over by 15.3
   * - u_map
     - b0_*
     - output
     - 50
     - 371.9
     - 115.6
     - 230.8
     - 153.7
     - -3.8
     - 143.6
     - partition hold over by 3.8
   * - u_map
     - b1_*
     - input
     - 325
     - 450.5
     - 74.0
     - 304.9
     - 5.8
     - -16.3
     - 19.2
     - partition hold over by 16.3
   * - u_map
     - b1_*
     - output
     - 50
     - 461.4
     - 86.1
     - 314.7
     - 89.7
     - 2.1
     - 61.1
     - yes
   * - u_map
     - b2_*
     - input
     - 325
     - 498.7
     - 93.1
     - 345.6
     - -5.2
     - -16.2
     - 10.6
     - hold fails; partition hold over by 16.2
   * - u_map
     - b2_*
     - output
     - 50
     - 492.3
     - 154.3
     - 312.7
     - 78.7
     - -8.4
     - 64.5
     - partition hold over by 8.4
   * - u_map
     - b3_*
     - input
     - 325
     - 470.9
     - 92.5
     - 343.4
     - 27.4
     - -15.8
     - 38.0
     - partition hold over by 15.8
   * - u_map
     - b3_*
     - output
     - 50
     - 371.7
     - 137.2
     - 205.3
     - 140.3
     - -7.1
     - 144.2
     - partition hold over by 7.1
   * - u_map
     - bank_*
     - output
     - 128
     - 317.8
     - 168.0
     - 121.9
     - 109.4
     - -17.3
     - 106.7
     - partition hold over by 17.3
   * - u_map
     - cfg_*
     - input
     - 344
     - 520.6
     - 156.6
     - 320.8
     - 34.7
     - -20.4
     - 24.9
     - partition hold over by 20.4
   * - u_map
     - cfg_*
     - output
     - 90
     - 529.1
     - 150.6
     - 318.7
     - 4.7
     - -15.4
     - -3.1
     - partition hold over by 15.4; outside hold over by 3.1
   * - u_map
     - fab_*
     - input
     - 12
     - 567.6
     - 239.4
     - 317.5
     - 55.8
     - -20.3
     - 69.6
     - partition hold over by 20.3
   * - u_map
     - fab_*
     - output
     - 324
     - 448.7
     - 203.2
     - 156.2
     - 22.8
     - -6.8
     - 12.6
     - partition hold over by 6.8
   * - u_map
     - rst_n
     - input
     - 1
     - 574.1
     - 252.6
     - 321.5
     - 64.7
     - 30.0
     - 34.7
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 311.8
     - 6.8
     - 298.4
     - yes
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 385.2
     - 19.6
     - 337.6
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 492.9
     - 210.6
     - 280.4
     - 132.4
     - -14.4
     - 138.0
     - partition hold over by 14.4
   * - u_map
     - xb_*
     - output
     - 1
     - 388.3
     - 249.3
     - 139.0
     - 235.2
     - -2.9
     - 238.1
     - partition hold over by 2.9
