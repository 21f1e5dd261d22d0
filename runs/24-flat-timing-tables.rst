.. This file is generated: scripts/flat_budgets.py wrote it (build/flat_V/budgets.rst) from the flat
.. timing run of run V (runs/24) by tools/flat_timing.sh --out build/flat_V. Do not edit.

Flat timing tables of run V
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
     - -143.2
     - -32026.5
     - 845
     - -30.8
     - -27214.1
     - 2389
     - 0
   * - fast
     - 44.4
     - 0.0
     - 0
     - -33.7
     - -37127.8
     - 2970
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
     - 26.7
     - -55.5
     - 27.0
     - 109.1
     - -21.5
     - 107.0
     - partition setup over by 55.5; partition hold over by 21.5
   * - u_bank0
     - fb_*
     - output
     - 281
     - 137.5
     - -19.3
     - 90.3
     - 48.9
     - -8.2
     - 49.7
     - partition setup over by 19.3; partition hold over by 8.2
   * - u_bank0
     - mu_*
     - input
     - 178
     - -36.1
     - -45.4
     - -55.8
     - 266.0
     - 19.4
     - 214.1
     - setup fails; partition setup over by 45.4; outside setup over by 55.8
   * - u_bank0
     - mu_*
     - output
     - 325
     - 174.8
     - -37.3
     - 190.2
     - 66.6
     - -5.2
     - 44.7
     - partition setup over by 37.3; partition hold over by 5.2
   * - u_bank0
     - rst_n
     - input
     - 1
     - 417.2
     - 129.8
     - 287.3
     - 122.4
     - 39.3
     - 83.2
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 477.9
     - 15.2
     - 373.6
     - yes
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 379.5
     - 84.3
     - 282.6
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 42.4
     - -42.5
     - -23.1
     - 226.6
     - -22.0
     - 212.2
     - partition setup over by 42.5; outside setup over by 23.1; partition hold over by 22.0
   * - u_bank0
     - xb_*
     - output
     - 521
     - 168.0
     - -14.8
     - 123.0
     - 58.0
     - -20.1
     - 58.3
     - partition setup over by 14.8; partition hold over by 20.1
   * - u_bank1
     - fb_*
     - input
     - 895
     - -1.5
     - -130.2
     - 96.3
     - 48.0
     - -25.3
     - 53.3
     - setup fails; partition setup over by 130.2; partition hold over by 25.3
   * - u_bank1
     - fb_*
     - output
     - 281
     - 233.0
     - -77.6
     - 310.7
     - 27.3
     - 6.6
     - 9.8
     - partition setup over by 77.6
   * - u_bank1
     - mu_*
     - input
     - 178
     - 139.2
     - -77.8
     - 136.1
     - 172.4
     - 20.6
     - 126.3
     - partition setup over by 77.8
   * - u_bank1
     - mu_*
     - output
     - 325
     - 181.2
     - -72.5
     - 220.8
     - 38.7
     - -9.3
     - 39.4
     - partition setup over by 72.5; partition hold over by 9.3
   * - u_bank1
     - rst_n
     - input
     - 1
     - 372.6
     - 108.1
     - 263.7
     - 153.3
     - 48.4
     - 104.6
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 580.3
     - 4.5
     - 538.2
     - yes
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 812.6
     - 94.3
     - 708.3
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 101.4
     - -52.8
     - 56.0
     - 111.8
     - -25.8
     - 54.9
     - partition setup over by 52.8; partition hold over by 25.8
   * - u_bank1
     - xb_*
     - output
     - 521
     - 291.4
     - -28.6
     - 273.2
     - 3.9
     - -35.0
     - 19.1
     - partition setup over by 28.6; partition hold over by 35.0
   * - u_bank2
     - fb_*
     - input
     - 895
     - -1.5
     - -147.5
     - 82.9
     - 27.0
     - -29.4
     - 38.5
     - setup fails; partition setup over by 147.5; partition hold over by 29.4
   * - u_bank2
     - fb_*
     - output
     - 281
     - 162.2
     - -90.4
     - 242.8
     - 39.8
     - 5.5
     - 27.7
     - partition setup over by 90.4
   * - u_bank2
     - mu_*
     - input
     - 178
     - 169.3
     - -76.2
     - 175.6
     - 129.9
     - 25.8
     - 99.6
     - partition setup over by 76.2
   * - u_bank2
     - mu_*
     - output
     - 325
     - 232.0
     - -100.4
     - 268.6
     - 66.6
     - -8.3
     - 44.3
     - partition setup over by 100.4; partition hold over by 8.3
   * - u_bank2
     - rst_n
     - input
     - 1
     - 381.1
     - 91.6
     - 284.9
     - 151.2
     - 61.5
     - 86.0
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 914.2
     - 2.8
     - 911.4
     - yes
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 1055.9
     - 95.4
     - 949.8
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 83.9
     - -51.8
     - 71.5
     - 135.8
     - -29.6
     - 81.6
     - partition setup over by 51.8; partition hold over by 29.6
   * - u_bank2
     - xb_*
     - output
     - 521
     - 187.5
     - -14.7
     - 167.5
     - 10.8
     - -33.3
     - 36.0
     - partition setup over by 14.7; partition hold over by 33.3
   * - u_bank3
     - fb_*
     - input
     - 895
     - 28.1
     - -61.1
     - 39.1
     - 127.8
     - -24.3
     - 115.5
     - partition setup over by 61.1; partition hold over by 24.3
   * - u_bank3
     - fb_*
     - output
     - 281
     - 73.4
     - -9.6
     - 55.6
     - 32.1
     - -6.3
     - 10.5
     - partition setup over by 9.6; partition hold over by 6.3
   * - u_bank3
     - mu_*
     - input
     - 178
     - -13.7
     - -47.5
     - -19.6
     - 273.5
     - 20.5
     - 227.4
     - setup fails; partition setup over by 47.5; outside setup over by 19.6
   * - u_bank3
     - mu_*
     - output
     - 325
     - 148.3
     - -34.5
     - 164.8
     - 94.6
     - -11.0
     - 84.1
     - partition setup over by 34.5; partition hold over by 11.0
   * - u_bank3
     - rst_n
     - input
     - 1
     - 387.3
     - 127.0
     - 260.2
     - 145.5
     - 36.0
     - 109.4
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 701.6
     - 6.6
     - 677.6
     - yes
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 1080.0
     - 85.7
     - 956.0
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 24.4
     - -49.2
     - -15.6
     - 245.7
     - -26.0
     - 217.9
     - partition setup over by 49.2; outside setup over by 15.6; partition hold over by 26.0
   * - u_bank3
     - xb_*
     - output
     - 521
     - 159.7
     - -14.6
     - 113.5
     - 76.5
     - -26.7
     - 66.5
     - partition setup over by 14.6; partition hold over by 26.7
   * - u_map
     - b0_*
     - input
     - 325
     - 266.0
     - 35.9
     - 213.5
     - 66.6
     - -44.7
     - 71.8
     - partition hold over by 44.7
   * - u_map
     - b0_*
     - output
     - 50
     - 153.7
     - 21.1
     - 89.4
     - 266.0
     - -20.7
     - 274.5
     - partition hold over by 20.7
   * - u_map
     - b1_*
     - input
     - 325
     - 181.2
     - 10.3
     - 134.8
     - 38.7
     - -31.3
     - 64.2
     - partition hold over by 31.3
   * - u_map
     - b1_*
     - output
     - 50
     - 249.8
     - 7.9
     - 231.1
     - 172.4
     - 12.9
     - 151.4
     - yes
   * - u_map
     - b2_*
     - input
     - 325
     - 232.0
     - -30.7
     - 163.1
     - 66.6
     - -28.6
     - 81.7
     - partition setup over by 30.7; partition hold over by 28.6
   * - u_map
     - b2_*
     - output
     - 50
     - 211.0
     - -37.8
     - 245.9
     - 129.9
     - -6.7
     - 131.7
     - partition setup over by 37.8; partition hold over by 6.7
   * - u_map
     - b3_*
     - input
     - 325
     - 224.5
     - 1.9
     - 186.1
     - 94.6
     - -40.4
     - 102.2
     - partition hold over by 40.4
   * - u_map
     - b3_*
     - output
     - 50
     - 101.9
     - -5.1
     - 90.5
     - 273.5
     - -13.5
     - 279.3
     - partition setup over by 5.1; partition hold over by 13.5
   * - u_map
     - bank_*
     - output
     - 128
     - -36.1
     - 18.0
     - -103.3
     - 202.8
     - -3.9
     - 180.2
     - setup fails; outside setup over by 103.3; partition hold over by 3.9
   * - u_map
     - cfg_*
     - input
     - 344
     - 292.4
     - -3.1
     - 236.8
     - 76.0
     - -33.2
     - 49.8
     - partition setup over by 3.1; partition hold over by 33.2
   * - u_map
     - cfg_*
     - output
     - 90
     - 254.5
     - -27.3
     - 237.0
     - 25.1
     - -0.8
     - 13.2
     - partition setup over by 27.3; partition hold over by 0.8
   * - u_map
     - fab_*
     - input
     - 12
     - 350.6
     - 65.0
     - 220.8
     - 93.0
     - -11.7
     - 75.2
     - partition hold over by 11.7
   * - u_map
     - fab_*
     - output
     - 324
     - 150.4
     - 16.6
     - 38.0
     - 70.0
     - -3.7
     - 48.4
     - partition hold over by 3.7
   * - u_map
     - rst_n
     - input
     - 1
     - 404.2
     - 146.2
     - 258.0
     - 136.1
     - 47.0
     - 89.1
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 578.7
     - -5.5
     - 584.3
     - partition hold over by 5.5
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 697.0
     - 50.3
     - 606.7
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 243.6
     - 142.7
     - 100.9
     - 271.6
     - -29.6
     - 301.1
     - partition hold over by 29.6
   * - u_map
     - xb_*
     - output
     - 1
     - 120.2
     - 73.1
     - 45.1
     - 392.9
     - 61.3
     - 331.6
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
     - 278.7
     - 57.6
     - 189.3
     - 72.6
     - -11.3
     - 73.7
     - partition hold over by 11.3
   * - u_bank0
     - fb_*
     - output
     - 281
     - 429.4
     - 103.0
     - 301.7
     - -1.5
     - -21.3
     - 10.3
     - hold fails; partition hold over by 21.3
   * - u_bank0
     - mu_*
     - input
     - 178
     - 320.1
     - 70.5
     - 193.0
     - 137.8
     - 5.3
     - 115.4
     - yes
   * - u_bank0
     - mu_*
     - output
     - 325
     - 380.7
     - 82.6
     - 277.4
     - 20.5
     - -21.1
     - 29.7
     - partition hold over by 21.1
   * - u_bank0
     - rst_n
     - input
     - 1
     - 600.2
     - 231.9
     - 368.2
     - 43.8
     - 28.8
     - 14.8
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 251.3
     - 9.4
     - 206.3
     - yes
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 201.0
     - 39.5
     - 155.4
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 359.6
     - 95.1
     - 206.7
     - 110.0
     - -8.4
     - 95.0
     - partition hold over by 8.4
   * - u_bank0
     - xb_*
     - output
     - 521
     - 434.5
     - 103.7
     - 293.0
     - 47.5
     - -25.7
     - 62.8
     - partition hold over by 25.7
   * - u_bank1
     - fb_*
     - input
     - 895
     - 355.2
     - 44.4
     - 269.7
     - 36.3
     - -12.3
     - 38.2
     - partition hold over by 12.3
   * - u_bank1
     - fb_*
     - output
     - 281
     - 496.2
     - 73.4
     - 420.4
     - -10.7
     - -9.6
     - -7.6
     - hold fails; partition hold over by 9.6; outside hold over by 7.6
   * - u_bank1
     - mu_*
     - input
     - 178
     - 411.1
     - 43.8
     - 304.9
     - 82.9
     - 10.1
     - 63.4
     - yes
   * - u_bank1
     - mu_*
     - output
     - 325
     - 433.0
     - 69.9
     - 346.3
     - 6.9
     - -22.7
     - 21.4
     - partition hold over by 22.7
   * - u_bank1
     - rst_n
     - input
     - 1
     - 567.7
     - 213.0
     - 354.6
     - 67.3
     - 42.4
     - 24.9
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 324.9
     - 3.0
     - 291.9
     - yes
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 472.3
     - 51.8
     - 416.3
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 401.9
     - 94.6
     - 267.0
     - 43.5
     - -7.8
     - -0.1
     - partition hold over by 7.8; outside hold over by 0.1
   * - u_bank1
     - xb_*
     - output
     - 521
     - 506.1
     - 97.1
     - 377.5
     - 16.5
     - -31.9
     - 39.0
     - partition hold over by 31.9
   * - u_bank2
     - fb_*
     - input
     - 895
     - 348.4
     - 30.9
     - 263.7
     - 26.6
     - -7.3
     - 24.8
     - partition hold over by 7.3
   * - u_bank2
     - fb_*
     - output
     - 281
     - 421.5
     - 68.3
     - 350.2
     - 2.6
     - -8.9
     - 5.0
     - partition hold over by 8.9
   * - u_bank2
     - mu_*
     - input
     - 178
     - 441.9
     - 48.5
     - 341.1
     - 58.3
     - 9.8
     - 46.5
     - yes
   * - u_bank2
     - mu_*
     - output
     - 325
     - 444.5
     - 49.2
     - 352.7
     - 19.5
     - -21.4
     - 28.6
     - partition hold over by 21.4
   * - u_bank2
     - rst_n
     - input
     - 1
     - 575.3
     - 202.0
     - 371.7
     - 63.0
     - 55.8
     - 5.8
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 495.5
     - 4.0
     - 484.6
     - yes
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 579.7
     - 54.3
     - 518.9
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 360.9
     - 89.3
     - 237.3
     - 45.5
     - -9.8
     - 9.5
     - partition hold over by 9.8
   * - u_bank2
     - xb_*
     - output
     - 521
     - 433.8
     - 104.7
     - 302.4
     - 22.8
     - -29.4
     - 42.2
     - partition hold over by 29.4
   * - u_bank3
     - fb_*
     - input
     - 895
     - 269.6
     - 53.2
     - 194.3
     - 82.9
     - -7.2
     - 73.9
     - partition hold over by 7.2
   * - u_bank3
     - fb_*
     - output
     - 281
     - 410.4
     - 107.7
     - 275.9
     - -19.2
     - -18.4
     - -15.0
     - hold fails; partition hold over by 18.4; outside hold over by 15.0
   * - u_bank3
     - mu_*
     - input
     - 178
     - 341.8
     - 72.3
     - 222.1
     - 143.3
     - 7.7
     - 121.6
     - yes
   * - u_bank3
     - mu_*
     - output
     - 325
     - 369.8
     - 89.9
     - 264.9
     - 34.2
     - -21.9
     - 42.8
     - partition hold over by 21.9
   * - u_bank3
     - rst_n
     - input
     - 1
     - 585.1
     - 233.2
     - 351.8
     - 56.1
     - 29.9
     - 26.2
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 423.2
     - 6.3
     - 409.9
     - yes
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 595.3
     - 44.5
     - 532.3
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 297.6
     - 95.5
     - 182.8
     - 115.3
     - -7.3
     - 101.7
     - partition hold over by 7.3
   * - u_bank3
     - xb_*
     - output
     - 521
     - 419.7
     - 105.8
     - 280.9
     - 53.3
     - -25.9
     - 60.6
     - partition hold over by 25.9
   * - u_map
     - b0_*
     - input
     - 325
     - 479.1
     - 131.8
     - 343.3
     - 20.5
     - -24.8
     - 22.1
     - partition hold over by 24.8
   * - u_map
     - b0_*
     - output
     - 50
     - 427.4
     - 152.0
     - 245.8
     - 137.8
     - -29.7
     - 155.6
     - partition hold over by 29.7
   * - u_map
     - b1_*
     - input
     - 325
     - 433.0
     - 95.3
     - 294.8
     - 6.9
     - -16.2
     - 14.5
     - partition hold over by 16.2
   * - u_map
     - b1_*
     - output
     - 50
     - 471.3
     - 146.8
     - 320.0
     - 82.9
     - -12.8
     - 91.9
     - partition hold over by 12.8
   * - u_map
     - b2_*
     - input
     - 325
     - 444.5
     - 46.7
     - 303.0
     - 19.5
     - -15.0
     - 27.8
     - partition hold over by 15.0
   * - u_map
     - b2_*
     - output
     - 50
     - 458.0
     - 122.7
     - 332.5
     - 58.3
     - -21.4
     - 76.4
     - partition hold over by 21.4
   * - u_map
     - b3_*
     - input
     - 325
     - 460.1
     - 109.8
     - 331.1
     - 34.2
     - -20.3
     - 39.7
     - partition hold over by 20.3
   * - u_map
     - b3_*
     - output
     - 50
     - 392.7
     - 138.7
     - 245.5
     - 143.3
     - -22.7
     - 161.5
     - partition hold over by 22.7
   * - u_map
     - bank_*
     - output
     - 128
     - 320.1
     - 152.7
     - 139.8
     - 102.8
     - -24.2
     - 111.6
     - partition hold over by 24.2
   * - u_map
     - cfg_*
     - input
     - 344
     - 505.5
     - 143.4
     - 322.1
     - 43.1
     - -23.8
     - 29.7
     - partition hold over by 23.8
   * - u_map
     - cfg_*
     - output
     - 90
     - 514.9
     - 142.4
     - 337.3
     - -16.9
     - -23.9
     - -2.2
     - hold fails; partition hold over by 23.9; outside hold over by 2.2
   * - u_map
     - fab_*
     - input
     - 12
     - 533.8
     - 196.8
     - 307.4
     - 56.1
     - -10.5
     - 38.4
     - partition hold over by 10.5
   * - u_map
     - fab_*
     - output
     - 324
     - 450.0
     - 204.8
     - 197.0
     - 9.6
     - -22.8
     - 16.5
     - partition hold over by 22.8
   * - u_map
     - rst_n
     - input
     - 1
     - 550.3
     - 248.5
     - 301.5
     - 88.9
     - 37.6
     - 51.3
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 300.8
     - -16.6
     - 311.0
     - partition hold over by 16.6
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 371.4
     - 20.8
     - 342.3
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 482.6
     - 211.9
     - 270.0
     - 139.0
     - -13.0
     - 144.2
     - partition hold over by 13.0
   * - u_map
     - xb_*
     - output
     - 1
     - 351.9
     - 199.6
     - 151.5
     - 262.8
     - 21.7
     - 240.4
     - yes
