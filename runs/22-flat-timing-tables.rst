.. This file is generated: scripts/flat_budgets.py wrote it (build/flat_S/budgets.rst) from the flat
.. timing run of run S (runs/21) by tools/flat_timing.sh --out build/flat_S. Do not edit.

Flat timing tables of run S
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
     - -245.7
     - -135493.2
     - 2999
     - -115.9
     - -82920.4
     - 2705
     - 0
   * - fast
     - -35.9
     - -1097.1
     - 108
     - -60.2
     - -70436.1
     - 4004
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
     - 41.0
     - -48.1
     - 24.2
     - 45.0
     - -29.2
     - 55.8
     - partition setup over by 48.1; partition hold over by 29.2
   * - u_bank0
     - fb_*
     - output
     - 281
     - 52.8
     - -11.8
     - 8.5
     - 79.3
     - 11.2
     - 39.6
     - partition setup over by 11.8
   * - u_bank0
     - mu_*
     - input
     - 178
     - -30.9
     - -35.4
     - -96.0
     - 231.1
     - -23.0
     - 201.4
     - setup fails; partition setup over by 35.4; outside setup over by 96.0; partition hold over by 23.0
   * - u_bank0
     - mu_*
     - output
     - 325
     - 109.0
     - -42.7
     - 92.2
     - 112.6
     - -7.6
     - 103.1
     - partition setup over by 42.7; partition hold over by 7.6
   * - u_bank0
     - rst_n
     - input
     - 1
     - 424.9
     - 106.9
     - 318.1
     - 121.4
     - 66.5
     - 54.9
     - yes
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 373.0
     - -13.6
     - 386.6
     - partition hold over by 13.6
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 425.2
     - 65.2
     - 351.5
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 94.3
     - -37.9
     - 60.9
     - 163.3
     - -24.8
     - 142.5
     - partition setup over by 37.9; partition hold over by 24.8
   * - u_bank0
     - xb_*
     - output
     - 521
     - 149.8
     - -10.7
     - 131.5
     - 108.1
     - -1.0
     - 91.0
     - partition setup over by 10.7; partition hold over by 1.0
   * - u_bank1
     - fb_*
     - input
     - 895
     - 12.9
     - -124.6
     - 101.7
     - 34.3
     - -29.5
     - 44.8
     - partition setup over by 124.6; partition hold over by 29.5
   * - u_bank1
     - fb_*
     - output
     - 281
     - 200.2
     - -234.5
     - 283.8
     - 15.5
     - 33.9
     - -27.5
     - partition setup over by 234.5; outside hold over by 27.5
   * - u_bank1
     - mu_*
     - input
     - 178
     - 128.5
     - -88.8
     - 135.5
     - 155.0
     - -7.6
     - 100.3
     - partition setup over by 88.8; partition hold over by 7.6
   * - u_bank1
     - mu_*
     - output
     - 325
     - 214.6
     - -90.8
     - 229.0
     - 34.4
     - -11.1
     - 33.2
     - partition setup over by 90.8; partition hold over by 11.1
   * - u_bank1
     - rst_n
     - input
     - 1
     - 371.4
     - 89.3
     - 281.7
     - 168.3
     - 77.2
     - 90.1
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 624.0
     - -17.1
     - 550.6
     - partition hold over by 17.1
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 764.0
     - 86.9
     - 672.9
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 217.1
     - -41.4
     - 178.3
     - 38.7
     - -30.5
     - 40.7
     - partition setup over by 41.4; partition hold over by 30.5
   * - u_bank1
     - xb_*
     - output
     - 521
     - 298.9
     - -11.3
     - 257.3
     - 27.1
     - -9.0
     - 19.2
     - partition setup over by 11.3; partition hold over by 9.0
   * - u_bank2
     - fb_*
     - input
     - 895
     - 21.5
     - -138.2
     - 94.0
     - -5.1
     - -30.9
     - 11.8
     - partition setup over by 138.2; hold fails; partition hold over by 30.9
   * - u_bank2
     - fb_*
     - output
     - 281
     - 100.1
     - -175.4
     - 157.8
     - 44.2
     - 24.2
     - 9.1
     - partition setup over by 175.4
   * - u_bank2
     - mu_*
     - input
     - 178
     - 173.8
     - -65.3
     - 193.2
     - 73.2
     - -21.6
     - 57.1
     - partition setup over by 65.3; partition hold over by 21.6
   * - u_bank2
     - mu_*
     - output
     - 325
     - 107.3
     - -44.8
     - 138.9
     - 60.9
     - -10.6
     - 52.4
     - partition setup over by 44.8; partition hold over by 10.6
   * - u_bank2
     - rst_n
     - input
     - 1
     - 334.5
     - 87.8
     - 240.2
     - 200.7
     - 75.9
     - 118.0
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 902.7
     - -21.6
     - 895.6
     - partition hold over by 21.6
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 976.8
     - 81.2
     - 885.7
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 112.5
     - -42.9
     - 56.3
     - 64.6
     - -30.5
     - 49.8
     - partition setup over by 42.9; partition hold over by 30.5
   * - u_bank2
     - xb_*
     - output
     - 521
     - 184.2
     - -15.3
     - 139.0
     - 55.1
     - -10.3
     - 47.8
     - partition setup over by 15.3; partition hold over by 10.3
   * - u_bank3
     - fb_*
     - input
     - 895
     - -14.7
     - -50.9
     - -9.4
     - 44.4
     - -32.3
     - 57.2
     - setup fails; partition setup over by 50.9; outside setup over by 9.4; partition hold over by 32.3
   * - u_bank3
     - fb_*
     - output
     - 281
     - -166.9
     - -21.1
     - -181.3
     - 70.1
     - 5.4
     - 41.3
     - setup fails; partition setup over by 21.1; outside setup over by 181.3
   * - u_bank3
     - mu_*
     - input
     - 178
     - -12.3
     - -39.3
     - -58.8
     - 196.0
     - -27.0
     - 184.2
     - setup fails; partition setup over by 39.3; outside setup over by 58.8; partition hold over by 27.0
   * - u_bank3
     - mu_*
     - output
     - 325
     - 153.1
     - -45.6
     - 133.4
     - 115.8
     - -11.1
     - 109.5
     - partition setup over by 45.6; partition hold over by 11.1
   * - u_bank3
     - rst_n
     - input
     - 1
     - 463.4
     - 102.6
     - 360.8
     - 88.9
     - 64.1
     - 24.8
     - yes
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 824.7
     - -17.5
     - 699.8
     - partition hold over by 17.5
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 1088.0
     - 63.4
     - 991.9
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 7.1
     - -36.7
     - -36.3
     - 200.0
     - -23.7
     - 205.4
     - partition setup over by 36.7; outside setup over by 36.3; partition hold over by 23.7
   * - u_bank3
     - xb_*
     - output
     - 521
     - 100.8
     - -17.2
     - 44.4
     - 127.3
     - -5.2
     - 115.4
     - partition setup over by 17.2; partition hold over by 5.2
   * - u_map
     - b0_*
     - input
     - 325
     - 190.3
     - 7.3
     - 164.2
     - 112.6
     - -28.0
     - 112.6
     - partition hold over by 28.0
   * - u_map
     - b0_*
     - output
     - 50
     - 129.4
     - -24.8
     - 115.1
     - 231.1
     - 1.4
     - 205.6
     - partition setup over by 24.8
   * - u_map
     - b1_*
     - input
     - 325
     - 214.6
     - -12.3
     - 154.5
     - 34.4
     - -33.8
     - 62.0
     - partition setup over by 12.3; partition hold over by 33.8
   * - u_map
     - b1_*
     - output
     - 50
     - 253.1
     - -56.9
     - 259.9
     - 155.0
     - 24.3
     - 90.8
     - partition setup over by 56.9
   * - u_map
     - b2_*
     - input
     - 325
     - 180.8
     - 4.7
     - 98.1
     - 60.9
     - -31.8
     - 91.5
     - partition hold over by 31.8
   * - u_map
     - b2_*
     - output
     - 50
     - 355.9
     - 34.2
     - 297.3
     - 73.2
     - -1.0
     - 42.5
     - partition hold over by 1.0
   * - u_map
     - b3_*
     - input
     - 325
     - 185.6
     - 5.3
     - 144.4
     - 115.8
     - -45.4
     - 139.4
     - partition hold over by 45.4
   * - u_map
     - b3_*
     - output
     - 50
     - 150.2
     - -6.2
     - 116.3
     - 196.0
     - 0.6
     - 177.9
     - partition setup over by 6.2
   * - u_map
     - bank_*
     - output
     - 128
     - -30.9
     - 33.5
     - -118.8
     - 132.7
     - -10.4
     - 129.4
     - setup fails; outside setup over by 118.8; partition hold over by 10.4
   * - u_map
     - cfg_*
     - input
     - 344
     - 259.8
     - 32.4
     - 157.9
     - 103.8
     - -36.7
     - 71.5
     - partition hold over by 36.7
   * - u_map
     - cfg_*
     - output
     - 90
     - 356.8
     - 16.8
     - 266.1
     - 17.9
     - -6.7
     - -6.3
     - partition hold over by 6.7; outside hold over by 6.3
   * - u_map
     - fab_*
     - input
     - 12
     - 344.7
     - 157.7
     - 183.5
     - 141.8
     - -32.3
     - 169.1
     - partition hold over by 32.3
   * - u_map
     - fab_*
     - output
     - 324
     - 205.4
     - 16.5
     - 12.8
     - 82.9
     - 3.9
     - 67.1
     - yes
   * - u_map
     - rst_n
     - input
     - 1
     - 419.9
     - 131.3
     - 288.6
     - 106.5
     - 42.0
     - 64.5
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 591.5
     - 35.8
     - 548.7
     - yes
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 683.4
     - 25.0
     - 628.2
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 368.0
     - 136.0
     - 230.0
     - 164.2
     - -30.3
     - 187.5
     - partition hold over by 30.3
   * - u_map
     - xb_*
     - output
     - 1
     - 158.3
     - 136.5
     - 21.8
     - 348.4
     - 19.3
     - 329.1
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
     - 296.3
     - 53.7
     - 214.0
     - 32.5
     - -15.3
     - 40.5
     - partition hold over by 15.3
   * - u_bank0
     - fb_*
     - output
     - 281
     - 350.9
     - 114.1
     - 200.5
     - 13.9
     - -3.4
     - -3.5
     - partition hold over by 3.4; outside hold over by 3.5
   * - u_bank0
     - mu_*
     - input
     - 178
     - 289.0
     - 48.9
     - 198.7
     - 126.9
     - -18.7
     - 96.7
     - partition hold over by 18.7
   * - u_bank0
     - mu_*
     - output
     - 325
     - 350.8
     - 94.7
     - 224.2
     - 51.0
     - -12.8
     - 60.2
     - partition hold over by 12.8
   * - u_bank0
     - rst_n
     - input
     - 1
     - 616.8
     - 229.5
     - 387.3
     - 29.7
     - 34.5
     - -4.8
     - outside hold over by 4.8
   * - u_bank0
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 192.9
     - -18.1
     - 205.9
     - partition hold over by 18.1
   * - u_bank0
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 215.7
     - 19.3
     - 192.5
     - yes
   * - u_bank0
     - xb_*
     - input
     - 600
     - 373.8
     - 84.2
     - 265.3
     - 55.7
     - -15.6
     - 45.9
     - partition hold over by 15.6
   * - u_bank0
     - xb_*
     - output
     - 521
     - 422.8
     - 115.5
     - 294.3
     - 69.7
     - -10.7
     - 70.9
     - partition hold over by 10.7
   * - u_bank1
     - fb_*
     - input
     - 895
     - 348.0
     - 30.3
     - 271.5
     - 21.9
     - -18.0
     - 30.0
     - partition hold over by 18.0
   * - u_bank1
     - fb_*
     - output
     - 281
     - 414.9
     - -54.8
     - 380.6
     - -10.3
     - 11.1
     - -26.0
     - partition setup over by 54.8; hold fails; outside hold over by 26.0
   * - u_bank1
     - mu_*
     - input
     - 178
     - 381.0
     - 0.3
     - 309.7
     - 87.2
     - -3.1
     - 43.1
     - partition hold over by 3.1
   * - u_bank1
     - mu_*
     - output
     - 325
     - 447.7
     - 53.1
     - 341.2
     - 7.1
     - -15.0
     - 13.3
     - partition hold over by 15.0
   * - u_bank1
     - rst_n
     - input
     - 1
     - 528.2
     - 213.3
     - 314.2
     - 109.6
     - 49.9
     - 59.0
     - yes
   * - u_bank1
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 338.0
     - -18.6
     - 300.9
     - partition hold over by 18.6
   * - u_bank1
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 414.6
     - 39.0
     - 358.3
     - yes
   * - u_bank1
     - xb_*
     - input
     - 600
     - 435.8
     - 84.4
     - 325.9
     - 8.2
     - -18.5
     - -2.2
     - partition hold over by 18.5; outside hold over by 2.2
   * - u_bank1
     - xb_*
     - output
     - 521
     - 514.8
     - 116.6
     - 369.8
     - 20.7
     - -14.4
     - 22.3
     - partition hold over by 14.4
   * - u_bank2
     - fb_*
     - input
     - 895
     - 331.6
     - 40.7
     - 247.3
     - -6.7
     - -18.5
     - 8.7
     - hold fails; partition hold over by 18.5
   * - u_bank2
     - fb_*
     - output
     - 281
     - 362.2
     - -4.3
     - 277.1
     - 5.5
     - 9.0
     - -7.4
     - partition setup over by 4.3; outside hold over by 7.4
   * - u_bank2
     - mu_*
     - input
     - 178
     - 419.6
     - 27.4
     - 365.9
     - 39.9
     - -16.7
     - 15.4
     - partition hold over by 16.7
   * - u_bank2
     - mu_*
     - output
     - 325
     - 388.6
     - 91.6
     - 296.0
     - 28.3
     - -15.1
     - 32.6
     - partition hold over by 15.1
   * - u_bank2
     - rst_n
     - input
     - 1
     - 538.7
     - 212.0
     - 324.4
     - 97.1
     - 48.7
     - 40.3
     - yes
   * - u_bank2
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 484.0
     - -21.5
     - 475.9
     - partition hold over by 21.5
   * - u_bank2
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 550.4
     - 34.4
     - 494.1
     - yes
   * - u_bank2
     - xb_*
     - input
     - 600
     - 388.0
     - 83.3
     - 238.8
     - -1.4
     - -18.6
     - -4.6
     - hold fails; partition hold over by 18.6; outside hold over by 4.6
   * - u_bank2
     - xb_*
     - output
     - 521
     - 421.7
     - 113.4
     - 278.0
     - 43.4
     - -16.2
     - 48.1
     - partition hold over by 16.2
   * - u_bank3
     - fb_*
     - input
     - 895
     - 272.8
     - 54.2
     - 181.9
     - 27.8
     - -16.5
     - 35.9
     - partition hold over by 16.5
   * - u_bank3
     - fb_*
     - output
     - 281
     - 252.1
     - 114.9
     - 118.2
     - 17.3
     - -3.6
     - 15.7
     - partition hold over by 3.6
   * - u_bank3
     - mu_*
     - input
     - 178
     - 346.5
     - 51.4
     - 227.3
     - 102.0
     - -20.1
     - 81.4
     - partition hold over by 20.1
   * - u_bank3
     - mu_*
     - output
     - 325
     - 370.3
     - 91.5
     - 241.5
     - 58.8
     - -13.7
     - 68.3
     - partition hold over by 13.7
   * - u_bank3
     - rst_n
     - input
     - 1
     - 636.9
     - 227.9
     - 408.7
     - 12.3
     - 34.5
     - -22.6
     - outside hold over by 22.6
   * - u_bank3
     - scan_*
     - input
     - 4
     - untimed
     - untimed
     - untimed
     - 448.4
     - -18.8
     - 402.8
     - partition hold over by 18.8
   * - u_bank3
     - scan_*
     - output
     - 4
     - untimed
     - untimed
     - untimed
     - 581.6
     - 19.9
     - 535.2
     - yes
   * - u_bank3
     - xb_*
     - input
     - 600
     - 339.4
     - 82.9
     - 206.0
     - 74.4
     - -14.3
     - 74.2
     - partition hold over by 14.3
   * - u_bank3
     - xb_*
     - output
     - 521
     - 367.8
     - 112.5
     - 217.4
     - 90.3
     - -13.6
     - 86.6
     - partition hold over by 13.6
   * - u_map
     - b0_*
     - input
     - 325
     - 415.7
     - 104.1
     - 294.1
     - 51.0
     - -17.0
     - 53.5
     - partition hold over by 17.0
   * - u_map
     - b0_*
     - output
     - 50
     - 385.6
     - 115.3
     - 245.4
     - 126.9
     - -6.1
     - 120.0
     - partition hold over by 6.1
   * - u_map
     - b1_*
     - input
     - 325
     - 447.7
     - 75.7
     - 303.0
     - 7.1
     - -17.0
     - 21.2
     - partition hold over by 17.0
   * - u_map
     - b1_*
     - output
     - 50
     - 456.1
     - 91.8
     - 317.5
     - 87.2
     - 3.5
     - 58.8
     - yes
   * - u_map
     - b2_*
     - input
     - 325
     - 409.7
     - 93.1
     - 257.8
     - 28.3
     - -17.0
     - 45.1
     - partition hold over by 17.0
   * - u_map
     - b2_*
     - output
     - 50
     - 525.6
     - 153.5
     - 347.0
     - 39.9
     - -9.0
     - 26.5
     - partition hold over by 9.0
   * - u_map
     - b3_*
     - input
     - 325
     - 425.5
     - 91.9
     - 302.9
     - 58.8
     - -16.4
     - 71.2
     - partition hold over by 16.4
   * - u_map
     - b3_*
     - output
     - 50
     - 421.5
     - 136.5
     - 258.0
     - 102.0
     - -7.7
     - 105.9
     - partition hold over by 7.7
   * - u_map
     - bank_*
     - output
     - 128
     - 289.0
     - 165.6
     - 91.0
     - 72.1
     - -18.2
     - 72.4
     - partition hold over by 18.2
   * - u_map
     - cfg_*
     - input
     - 344
     - 494.7
     - 159.5
     - 297.0
     - 48.8
     - -21.6
     - 33.1
     - partition hold over by 21.6
   * - u_map
     - cfg_*
     - output
     - 90
     - 567.1
     - 162.5
     - 355.1
     - -11.1
     - -17.5
     - -10.8
     - hold fails; partition hold over by 17.5; outside hold over by 10.8
   * - u_map
     - fab_*
     - input
     - 12
     - 543.6
     - 238.1
     - 301.2
     - 71.5
     - -18.0
     - 82.0
     - partition hold over by 18.0
   * - u_map
     - fab_*
     - output
     - 324
     - 479.1
     - 204.2
     - 180.4
     - 24.6
     - -13.1
     - 27.8
     - partition hold over by 13.1
   * - u_map
     - rst_n
     - input
     - 1
     - 565.7
     - 251.3
     - 314.4
     - 69.9
     - 29.9
     - 40.1
     - yes
   * - u_map
     - scan_*
     - input
     - 2
     - untimed
     - untimed
     - untimed
     - 311.6
     - 8.1
     - 296.7
     - yes
   * - u_map
     - scan_*
     - output
     - 2
     - untimed
     - untimed
     - untimed
     - 401.0
     - 9.0
     - 377.4
     - yes
   * - u_map
     - xb_*
     - input
     - 1
     - 539.7
     - 209.7
     - 328.2
     - 88.7
     - -15.3
     - 95.2
     - partition hold over by 15.3
   * - u_map
     - xb_*
     - output
     - 1
     - 399.2
     - 248.2
     - 151.1
     - 223.0
     - -3.6
     - 226.6
     - partition hold over by 3.6
