.. This file is generated: scripts/flat_budgets.py wrote it (build/flat/budgets.rst) from the flat
.. timing run of run H (runs/17) by tools/flat_timing.sh, that is "make flat-timing". Do not edit.

Flat timing tables of run H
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
     - -108.7
     - -57847.1
     - 2890
     - -90.6
     - -23358.1
     - 1598
     - 0
   * - fast
     - -15.1
     - -30.0
     - 3
     - -48.5
     - -63619.5
     - 3357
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
     - 34.5
     - -131.0
     - 40.7
     - 52.4
     - -28.1
     - 72.1
     - partition setup over by 131.0; partition hold over by 28.1
   * - u_bank0
     - fb_*
     - output
     - 281
     - 36.9
     - -59.1
     - 16.1
     - 61.7
     - 8.6
     - 27.1
     - partition setup over by 59.1
   * - u_bank0
     - mu_*
     - input
     - 178
     - 6.8
     - -94.9
     - -45.6
     - 249.8
     - -22.5
     - 221.9
     - partition setup over by 94.9; outside setup over by 45.6; partition hold over by 22.5
   * - u_bank0
     - mu_*
     - output
     - 325
     - 92.0
     - -66.4
     - 142.4
     - 80.6
     - -8.2
     - 82.7
     - partition setup over by 66.4; partition hold over by 8.2
   * - u_bank0
     - rst_n
     - input
     - 1
     - 402.1
     - 147.1
     - 250.0
     - 138.0
     - 15.6
     - 117.5
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 430.2
     - -8.7
     - 395.4
     - partition hold over by 8.7
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 347.2
     - 38.0
     - 307.5
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 31.1
     - -113.9
     - 7.5
     - 222.7
     - -15.3
     - 185.6
     - partition setup over by 113.9; partition hold over by 15.3
   * - u_bank0
     - xb_*
     - output
     - 521
     - 149.1
     - -60.6
     - 170.4
     - 74.5
     - 4.2
     - 53.4
     - partition setup over by 60.6
   * - u_bank1
     - fb_*
     - input
     - 895
     - 38.4
     - -127.4
     - 98.5
     - 41.6
     - -31.0
     - 61.5
     - partition setup over by 127.4; partition hold over by 31.0
   * - u_bank1
     - fb_*
     - output
     - 281
     - 167.5
     - -116.1
     - 267.7
     - -8.9
     - 30.4
     - -52.8
     - partition setup over by 116.1; hold fails; outside hold over by 52.8
   * - u_bank1
     - mu_*
     - input
     - 178
     - 115.3
     - -120.7
     - 69.4
     - 190.9
     - -10.2
     - 124.0
     - partition setup over by 120.7; partition hold over by 10.2
   * - u_bank1
     - mu_*
     - output
     - 325
     - 189.1
     - -112.6
     - 272.7
     - 11.8
     - -4.1
     - 2.2
     - partition setup over by 112.6; partition hold over by 4.1
   * - u_bank1
     - rst_n
     - input
     - 1
     - 383.3
     - 131.3
     - 251.4
     - 149.7
     - 33.9
     - 114.5
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 589.8
     - -12.7
     - 557.6
     - partition hold over by 12.7
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 814.2
     - 55.8
     - 695.1
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 135.6
     - -105.3
     - 118.5
     - 121.9
     - -14.2
     - 74.6
     - partition setup over by 105.3; partition hold over by 14.2
   * - u_bank1
     - xb_*
     - output
     - 521
     - 260.6
     - -56.3
     - 235.4
     - -22.5
     - 4.6
     - -41.6
     - partition setup over by 56.3; hold fails; outside hold over by 41.6
   * - u_bank2
     - fb_*
     - input
     - 895
     - 44.3
     - -132.5
     - 92.5
     - 28.4
     - -35.1
     - 48.3
     - partition setup over by 132.5; partition hold over by 35.1
   * - u_bank2
     - fb_*
     - output
     - 281
     - 57.2
     - -140.4
     - 197.5
     - 27.5
     - 27.0
     - -9.6
     - partition setup over by 140.4; outside hold over by 9.6
   * - u_bank2
     - mu_*
     - input
     - 178
     - 181.0
     - -101.9
     - 182.1
     - 120.9
     - -12.4
     - 93.5
     - partition setup over by 101.9; partition hold over by 12.4
   * - u_bank2
     - mu_*
     - output
     - 325
     - 96.3
     - -90.0
     - 183.7
     - 31.6
     - -5.5
     - 19.7
     - partition setup over by 90.0; partition hold over by 5.5
   * - u_bank2
     - rst_n
     - input
     - 1
     - 394.1
     - 123.7
     - 267.9
     - 136.6
     - 35.6
     - 98.8
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 898.3
     - -13.5
     - 891.4
     - partition hold over by 13.5
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 1009.0
     - 52.8
     - 887.6
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 45.4
     - -112.7
     - 6.7
     - 149.0
     - -14.9
     - 92.1
     - partition setup over by 112.7; partition hold over by 14.9
   * - u_bank2
     - xb_*
     - output
     - 521
     - 70.2
     - -57.9
     - 44.2
     - 5.0
     - 1.5
     - -9.9
     - partition setup over by 57.9; outside hold over by 9.9
   * - u_bank3
     - fb_*
     - input
     - 895
     - 23.6
     - -130.1
     - 36.8
     - 58.3
     - -27.7
     - 80.5
     - partition setup over by 130.1; partition hold over by 27.7
   * - u_bank3
     - fb_*
     - output
     - 281
     - -17.2
     - -47.8
     - -44.8
     - 42.9
     - 9.2
     - 22.5
     - setup fails; partition setup over by 47.8; outside setup over by 44.8
   * - u_bank3
     - mu_*
     - input
     - 178
     - 23.4
     - -93.1
     - -27.9
     - 220.0
     - -20.3
     - 203.7
     - partition setup over by 93.1; outside setup over by 27.9; partition hold over by 20.3
   * - u_bank3
     - mu_*
     - output
     - 325
     - 157.6
     - -68.1
     - 205.4
     - 89.2
     - -6.2
     - 85.8
     - partition setup over by 68.1; partition hold over by 6.2
   * - u_bank3
     - rst_n
     - input
     - 1
     - 338.7
     - 143.6
     - 195.1
     - 174.1
     - 19.5
     - 154.6
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 726.5
     - -10.1
     - 727.4
     - partition hold over by 10.1
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 1120.9
     - 39.7
     - 944.3
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 11.5
     - -112.1
     - -48.4
     - 258.8
     - -14.8
     - 207.7
     - partition setup over by 112.1; outside setup over by 48.4; partition hold over by 14.8
   * - u_bank3
     - xb_*
     - output
     - 521
     - 123.1
     - -57.2
     - 94.3
     - 112.5
     - 5.4
     - 72.6
     - partition setup over by 57.2
   * - u_map
     - b0_*
     - input
     - 325
     - 195.1
     - 14.4
     - 174.3
     - 80.6
     - -27.5
     - 81.4
     - partition hold over by 27.5
   * - u_map
     - b0_*
     - output
     - 50
     - 97.1
     - -10.4
     - 37.3
     - 249.8
     - 1.0
     - 206.0
     - partition setup over by 10.4
   * - u_map
     - b1_*
     - input
     - 325
     - 189.1
     - -27.1
     - 130.4
     - 11.8
     - -31.7
     - 34.2
     - partition setup over by 27.1; partition hold over by 31.7
   * - u_map
     - b1_*
     - output
     - 50
     - 184.6
     - -72.5
     - 182.5
     - 190.9
     - 18.8
     - 123.7
     - partition setup over by 72.5
   * - u_map
     - b2_*
     - input
     - 325
     - 163.7
     - -1.5
     - 98.7
     - 31.6
     - -32.6
     - 61.7
     - partition setup over by 1.5; partition hold over by 32.6
   * - u_map
     - b2_*
     - output
     - 50
     - 254.4
     - 30.9
     - 212.3
     - 120.9
     - 6.5
     - 82.6
     - yes
   * - u_map
     - b3_*
     - input
     - 325
     - 179.8
     - 13.0
     - 145.2
     - 89.2
     - -39.1
     - 116.8
     - partition hold over by 39.1
   * - u_map
     - b3_*
     - output
     - 50
     - 119.3
     - 2.0
     - 79.9
     - 220.0
     - -1.3
     - 215.5
     - partition hold over by 1.3
   * - u_map
     - bank_*
     - output
     - 128
     - 6.8
     - 36.4
     - -92.0
     - 166.6
     - -14.9
     - 152.4
     - outside setup over by 92.0; partition hold over by 14.9
   * - u_map
     - cfg_*
     - input
     - 344
     - 305.3
     - 27.4
     - 239.3
     - 65.1
     - -44.2
     - 56.8
     - partition hold over by 44.2
   * - u_map
     - cfg_*
     - output
     - 90
     - 366.4
     - 5.8
     - 309.7
     - 58.2
     - -5.5
     - 7.7
     - partition hold over by 5.5
   * - u_map
     - fab_*
     - input
     - 12
     - 399.8
     - 140.9
     - 230.8
     - 76.6
     - -34.1
     - 78.6
     - partition hold over by 34.1
   * - u_map
     - fab_*
     - output
     - 324
     - 211.2
     - 31.5
     - 30.3
     - 104.1
     - 6.3
     - 56.6
     - yes
   * - u_map
     - rst_n
     - input
     - 1
     - 390.0
     - 137.2
     - 252.8
     - 124.8
     - 33.4
     - 91.4
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 619.9
     - 16.8
     - 587.9
     - yes
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 721.0
     - 26.6
     - 620.1
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 323.0
     - 125.9
     - 195.7
     - 200.7
     - -24.4
     - 219.1
     - partition hold over by 24.4
   * - u_map
     - xb_*
     - output
     - 1
     - 117.0
     - 132.1
     - -15.1
     - 390.2
     - 19.8
     - 370.4
     - outside setup over by 15.1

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
     - 309.1
     - 25.9
     - 226.5
     - 36.4
     - -13.2
     - 45.9
     - partition hold over by 13.2
   * - u_bank0
     - fb_*
     - output
     - 281
     - 387.3
     - 75.6
     - 239.0
     - 6.7
     - -7.5
     - -3.1
     - partition hold over by 7.5; outside hold over by 3.1
   * - u_bank0
     - mu_*
     - input
     - 178
     - 305.7
     - 43.0
     - 184.2
     - 149.6
     - -11.3
     - 112.0
     - partition hold over by 11.3
   * - u_bank0
     - mu_*
     - output
     - 325
     - 331.4
     - 78.7
     - 230.8
     - 25.0
     - -15.4
     - 37.9
     - partition hold over by 15.4
   * - u_bank0
     - rst_n
     - input
     - 1
     - 609.5
     - 261.5
     - 346.3
     - 31.6
     - -0.4
     - 30.4
     - partition hold over by 0.4
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 220.3
     - -10.0
     - 204.6
     - partition hold over by 10.0
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 184.7
     - 14.0
     - 168.8
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 386.2
     - 62.0
     - 249.3
     - 81.8
     - -13.2
     - 54.1
     - partition hold over by 13.2
   * - u_bank0
     - xb_*
     - output
     - 521
     - 391.7
     - 86.0
     - 285.5
     - 73.4
     - -3.2
     - 64.4
     - partition hold over by 3.2
   * - u_bank1
     - fb_*
     - input
     - 895
     - 344.9
     - 26.3
     - 274.9
     - 37.4
     - -15.9
     - 48.8
     - partition hold over by 15.9
   * - u_bank1
     - fb_*
     - output
     - 281
     - 435.4
     - 43.9
     - 376.7
     - -39.4
     - 8.6
     - -54.0
     - hold fails; outside hold over by 54.0
   * - u_bank1
     - mu_*
     - input
     - 178
     - 372.5
     - -1.1
     - 262.0
     - 120.4
     - -4.3
     - 69.5
     - partition setup over by 1.1; partition hold over by 4.3
   * - u_bank1
     - mu_*
     - output
     - 325
     - 456.0
     - 33.1
     - 373.2
     - -23.0
     - -12.8
     - -19.4
     - hold fails; partition hold over by 12.8; outside hold over by 19.4
   * - u_bank1
     - rst_n
     - input
     - 1
     - 589.1
     - 246.6
     - 341.6
     - 52.7
     - 16.8
     - 34.9
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 320.1
     - -9.1
     - 307.6
     - partition hold over by 9.1
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 422.2
     - 28.9
     - 361.5
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 420.6
     - 70.6
     - 299.9
     - 48.1
     - -12.0
     - 9.6
     - partition hold over by 12.0
   * - u_bank1
     - xb_*
     - output
     - 521
     - 439.8
     - 87.5
     - 303.9
     - 4.3
     - -2.2
     - -1.9
     - partition hold over by 2.2; outside hold over by 1.9
   * - u_bank2
     - fb_*
     - input
     - 895
     - 356.9
     - 26.8
     - 284.5
     - 27.2
     - -18.3
     - 37.3
     - partition hold over by 18.3
   * - u_bank2
     - fb_*
     - output
     - 281
     - 369.7
     - 29.3
     - 337.7
     - -19.1
     - 5.6
     - -29.0
     - hold fails; outside hold over by 29.0
   * - u_bank2
     - mu_*
     - input
     - 178
     - 429.6
     - 32.4
     - 340.0
     - 70.1
     - -3.0
     - 45.5
     - partition hold over by 3.0
   * - u_bank2
     - mu_*
     - output
     - 325
     - 399.7
     - 76.4
     - 318.9
     - -4.2
     - -16.3
     - 3.1
     - hold fails; partition hold over by 16.3
   * - u_bank2
     - rst_n
     - input
     - 1
     - 612.5
     - 241.2
     - 369.8
     - 28.0
     - 18.8
     - 8.0
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 472.5
     - -9.1
     - 474.5
     - partition hold over by 9.1
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 556.8
     - 26.7
     - 489.5
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 364.9
     - 64.5
     - 211.3
     - 44.3
     - -12.0
     - 10.4
     - partition hold over by 12.0
   * - u_bank2
     - xb_*
     - output
     - 521
     - 354.9
     - 87.7
     - 224.3
     - 28.2
     - -4.1
     - 24.5
     - partition hold over by 4.1
   * - u_bank3
     - fb_*
     - input
     - 895
     - 290.4
     - 25.5
     - 222.1
     - 44.6
     - -15.1
     - 54.1
     - partition hold over by 15.1
   * - u_bank3
     - fb_*
     - output
     - 281
     - 350.0
     - 80.8
     - 204.9
     - -8.0
     - -6.9
     - -8.1
     - hold fails; partition hold over by 6.9; outside hold over by 8.1
   * - u_bank3
     - mu_*
     - input
     - 178
     - 350.4
     - 43.1
     - 202.1
     - 133.6
     - -12.7
     - 100.9
     - partition hold over by 12.7
   * - u_bank3
     - mu_*
     - output
     - 325
     - 360.3
     - 75.7
     - 262.3
     - 35.3
     - -15.0
     - 45.4
     - partition hold over by 15.0
   * - u_bank3
     - rst_n
     - input
     - 1
     - 590.5
     - 259.8
     - 330.7
     - 44.8
     - 0.8
     - 44.0
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 422.3
     - -11.2
     - 421.8
     - partition hold over by 11.2
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 626.8
     - 14.2
     - 549.0
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 337.8
     - 61.6
     - 213.1
     - 96.5
     - -11.9
     - 64.9
     - partition hold over by 11.9
   * - u_bank3
     - xb_*
     - output
     - 521
     - 370.4
     - 88.1
     - 240.8
     - 96.6
     - -3.4
     - 80.7
     - partition hold over by 3.4
   * - u_map
     - b0_*
     - input
     - 325
     - 433.6
     - 113.3
     - 318.0
     - 25.0
     - -18.1
     - 28.1
     - partition hold over by 18.1
   * - u_map
     - b0_*
     - output
     - 50
     - 377.2
     - 126.0
     - 232.0
     - 149.6
     - -9.2
     - 132.0
     - partition hold over by 9.2
   * - u_map
     - b1_*
     - input
     - 325
     - 456.0
     - 74.0
     - 314.9
     - -23.0
     - -17.6
     - -9.3
     - hold fails; partition hold over by 17.6; outside hold over by 9.3
   * - u_map
     - b1_*
     - output
     - 50
     - 425.3
     - 79.8
     - 283.2
     - 120.4
     - 1.0
     - 88.6
     - yes
   * - u_map
     - b2_*
     - input
     - 325
     - 432.4
     - 87.1
     - 293.2
     - -4.2
     - -19.6
     - 13.9
     - hold fails; partition hold over by 19.6
   * - u_map
     - b2_*
     - output
     - 50
     - 476.2
     - 148.4
     - 308.8
     - 70.1
     - -6.6
     - 56.0
     - partition hold over by 6.6
   * - u_map
     - b3_*
     - input
     - 325
     - 430.4
     - 97.1
     - 309.7
     - 35.3
     - -22.1
     - 49.1
     - partition hold over by 22.1
   * - u_map
     - b3_*
     - output
     - 50
     - 381.8
     - 139.2
     - 241.6
     - 133.6
     - -11.0
     - 140.7
     - partition hold over by 11.0
   * - u_map
     - bank_*
     - output
     - 128
     - 305.7
     - 164.5
     - 110.4
     - 92.3
     - -22.6
     - 99.2
     - partition hold over by 22.6
   * - u_map
     - cfg_*
     - input
     - 344
     - 519.0
     - 157.7
     - 340.4
     - 28.9
     - -29.5
     - 27.1
     - partition hold over by 29.5
   * - u_map
     - cfg_*
     - output
     - 90
     - 561.5
     - 152.5
     - 380.4
     - 7.2
     - -18.7
     - -3.9
     - partition hold over by 18.7; outside hold over by 3.9
   * - u_map
     - fab_*
     - input
     - 12
     - 565.0
     - 227.2
     - 322.7
     - 36.1
     - -20.5
     - 40.7
     - partition hold over by 20.5
   * - u_map
     - fab_*
     - output
     - 324
     - 483.1
     - 207.5
     - 186.9
     - 31.3
     - -13.5
     - 20.7
     - partition hold over by 13.5
   * - u_map
     - rst_n
     - input
     - 1
     - 557.6
     - 252.7
     - 304.9
     - 73.5
     - 23.3
     - 50.1
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 315.6
     - -6.3
     - 306.1
     - partition hold over by 6.3
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 389.5
     - 9.8
     - 341.1
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 534.4
     - 203.3
     - 329.5
     - 88.8
     - -14.9
     - 95.0
     - partition hold over by 14.9
   * - u_map
     - xb_*
     - output
     - 1
     - 351.6
     - 244.5
     - 107.1
     - 264.7
     - -4.8
     - 269.5
     - partition hold over by 4.8
