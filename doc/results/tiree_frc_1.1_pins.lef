# Pins of the LEF abstract of release 1.1 (make eco1-handoff on commit 844c894b892c70ee1f781a4eee89ac67b7f0d304), written by scripts/handoff/lef_pin_table.py.
# Obstructions are left out. The pin comparison of a later release reads this file as its reference.
MACRO tiree_frc
  SIZE 337.932 BY 449.28 ;
  PIN clk_fast
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  196.752 0 196.776 0.084 ;
  END clk_fast
  PIN fsync_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  145.824 0 145.848 0.084 ;
  END fsync_frame
  PIN fsync_line
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  144.096 0 144.12 0.084 ;
  END fsync_line
  PIN ing_in_column[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 207.072 0.084 207.096 ;
  END ing_in_column[0]
  PIN ing_in_column[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 207.168 0.084 207.192 ;
  END ing_in_column[1]
  PIN ing_in_column[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 206.88 0.084 206.904 ;
  END ing_in_column[2]
  PIN ing_in_column[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 206.592 0.084 206.616 ;
  END ing_in_column[3]
  PIN ing_in_column[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 206.784 0.084 206.808 ;
  END ing_in_column[4]
  PIN ing_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 248.928 0.084 248.952 ;
  END ing_in_data[0]
  PIN ing_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 251.136 0.084 251.16 ;
  END ing_in_data[10]
  PIN ing_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 251.328 0.084 251.352 ;
  END ing_in_data[11]
  PIN ing_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 250.176 0.084 250.2 ;
  END ing_in_data[12]
  PIN ing_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 249.6 0.084 249.624 ;
  END ing_in_data[13]
  PIN ing_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 251.04 0.084 251.064 ;
  END ing_in_data[14]
  PIN ing_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 252 0.084 252.024 ;
  END ing_in_data[15]
  PIN ing_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 250.368 0.084 250.392 ;
  END ing_in_data[16]
  PIN ing_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 250.08 0.084 250.104 ;
  END ing_in_data[17]
  PIN ing_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 250.944 0.084 250.968 ;
  END ing_in_data[18]
  PIN ing_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 249.504 0.084 249.528 ;
  END ing_in_data[19]
  PIN ing_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 252.864 0.084 252.888 ;
  END ing_in_data[1]
  PIN ing_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 250.848 0.084 250.872 ;
  END ing_in_data[20]
  PIN ing_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 253.056 0.084 253.08 ;
  END ing_in_data[21]
  PIN ing_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 249.408 0.084 249.432 ;
  END ing_in_data[22]
  PIN ing_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 249.312 0.084 249.336 ;
  END ing_in_data[23]
  PIN ing_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 252.576 0.084 252.6 ;
  END ing_in_data[24]
  PIN ing_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 249.696 0.084 249.72 ;
  END ing_in_data[25]
  PIN ing_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 249.024 0.084 249.048 ;
  END ing_in_data[26]
  PIN ing_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 250.56 0.084 250.584 ;
  END ing_in_data[27]
  PIN ing_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 250.272 0.084 250.296 ;
  END ing_in_data[28]
  PIN ing_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 251.904 0.084 251.928 ;
  END ing_in_data[29]
  PIN ing_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 249.12 0.084 249.144 ;
  END ing_in_data[2]
  PIN ing_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 252.768 0.084 252.792 ;
  END ing_in_data[30]
  PIN ing_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 251.616 0.084 251.64 ;
  END ing_in_data[31]
  PIN ing_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 249.888 0.084 249.912 ;
  END ing_in_data[3]
  PIN ing_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 251.808 0.084 251.832 ;
  END ing_in_data[4]
  PIN ing_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 249.792 0.084 249.816 ;
  END ing_in_data[5]
  PIN ing_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 248.256 0.084 248.28 ;
  END ing_in_data[6]
  PIN ing_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 252.096 0.084 252.12 ;
  END ing_in_data[7]
  PIN ing_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 252.672 0.084 252.696 ;
  END ing_in_data[8]
  PIN ing_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 252.192 0.084 252.216 ;
  END ing_in_data[9]
  PIN ing_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 207.264 0.084 207.288 ;
  END ing_in_frame
  PIN ing_in_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 207.552 0.084 207.576 ;
  END ing_in_start
  PIN ing_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 206.976 0.084 207 ;
  END ing_in_valid
  PIN ing_out_column[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 206.304 337.932 206.328 ;
  END ing_out_column[0]
  PIN ing_out_column[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 206.976 337.932 207 ;
  END ing_out_column[1]
  PIN ing_out_column[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 206.784 337.932 206.808 ;
  END ing_out_column[2]
  PIN ing_out_column[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 205.344 337.932 205.368 ;
  END ing_out_column[3]
  PIN ing_out_column[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 205.728 337.932 205.752 ;
  END ing_out_column[4]
  PIN ing_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 248.928 337.932 248.952 ;
  END ing_out_data[0]
  PIN ing_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 251.04 337.932 251.064 ;
  END ing_out_data[10]
  PIN ing_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 251.232 337.932 251.256 ;
  END ing_out_data[11]
  PIN ing_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 250.08 337.932 250.104 ;
  END ing_out_data[12]
  PIN ing_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 249.6 337.932 249.624 ;
  END ing_out_data[13]
  PIN ing_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 250.944 337.932 250.968 ;
  END ing_out_data[14]
  PIN ing_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 252 337.932 252.024 ;
  END ing_out_data[15]
  PIN ing_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 250.272 337.932 250.296 ;
  END ing_out_data[16]
  PIN ing_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 250.176 337.932 250.2 ;
  END ing_out_data[17]
  PIN ing_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 251.136 337.932 251.16 ;
  END ing_out_data[18]
  PIN ing_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 249.408 337.932 249.432 ;
  END ing_out_data[19]
  PIN ing_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 252.96 337.932 252.984 ;
  END ing_out_data[1]
  PIN ing_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 250.848 337.932 250.872 ;
  END ing_out_data[20]
  PIN ing_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 253.728 337.932 253.752 ;
  END ing_out_data[21]
  PIN ing_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 249.024 337.932 249.048 ;
  END ing_out_data[22]
  PIN ing_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 248.448 337.932 248.472 ;
  END ing_out_data[23]
  PIN ing_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 252.864 337.932 252.888 ;
  END ing_out_data[24]
  PIN ing_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 249.504 337.932 249.528 ;
  END ing_out_data[25]
  PIN ing_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 248.64 337.932 248.664 ;
  END ing_out_data[26]
  PIN ing_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 250.368 337.932 250.392 ;
  END ing_out_data[27]
  PIN ing_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 249.984 337.932 250.008 ;
  END ing_out_data[28]
  PIN ing_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 251.712 337.932 251.736 ;
  END ing_out_data[29]
  PIN ing_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 248.736 337.932 248.76 ;
  END ing_out_data[2]
  PIN ing_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 253.344 337.932 253.368 ;
  END ing_out_data[30]
  PIN ing_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 251.52 337.932 251.544 ;
  END ing_out_data[31]
  PIN ing_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 249.888 337.932 249.912 ;
  END ing_out_data[3]
  PIN ing_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 251.808 337.932 251.832 ;
  END ing_out_data[4]
  PIN ing_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 249.696 337.932 249.72 ;
  END ing_out_data[5]
  PIN ing_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 247.968 337.932 247.992 ;
  END ing_out_data[6]
  PIN ing_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 251.904 337.932 251.928 ;
  END ing_out_data[7]
  PIN ing_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 253.056 337.932 253.08 ;
  END ing_out_data[8]
  PIN ing_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 252.192 337.932 252.216 ;
  END ing_out_data[9]
  PIN ing_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 206.88 337.932 206.904 ;
  END ing_out_frame
  PIN ing_out_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 207.456 337.932 207.48 ;
  END ing_out_start
  PIN ing_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 207.264 337.932 207.288 ;
  END ing_out_valid
  PIN pix_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 199.968 0.084 199.992 ;
  END pix_in_data[0]
  PIN pix_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 208.128 0.084 208.152 ;
  END pix_in_data[10]
  PIN pix_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 208.608 0.084 208.632 ;
  END pix_in_data[11]
  PIN pix_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 209.28 0.084 209.304 ;
  END pix_in_data[12]
  PIN pix_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 207.36 0.084 207.384 ;
  END pix_in_data[13]
  PIN pix_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 207.936 0.084 207.96 ;
  END pix_in_data[14]
  PIN pix_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 208.224 0.084 208.248 ;
  END pix_in_data[15]
  PIN pix_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 208.8 0.084 208.824 ;
  END pix_in_data[16]
  PIN pix_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 209.184 0.084 209.208 ;
  END pix_in_data[17]
  PIN pix_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 209.376 0.084 209.4 ;
  END pix_in_data[18]
  PIN pix_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 210.144 0.084 210.168 ;
  END pix_in_data[19]
  PIN pix_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 201.216 0.084 201.24 ;
  END pix_in_data[1]
  PIN pix_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 209.856 0.084 209.88 ;
  END pix_in_data[20]
  PIN pix_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 209.76 0.084 209.784 ;
  END pix_in_data[21]
  PIN pix_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 210.048 0.084 210.072 ;
  END pix_in_data[22]
  PIN pix_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 210.624 0.084 210.648 ;
  END pix_in_data[23]
  PIN pix_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 210.72 0.084 210.744 ;
  END pix_in_data[24]
  PIN pix_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 210.912 0.084 210.936 ;
  END pix_in_data[25]
  PIN pix_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 210.528 0.084 210.552 ;
  END pix_in_data[26]
  PIN pix_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 211.008 0.084 211.032 ;
  END pix_in_data[27]
  PIN pix_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 211.296 0.084 211.32 ;
  END pix_in_data[28]
  PIN pix_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 211.392 0.084 211.416 ;
  END pix_in_data[29]
  PIN pix_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 200.928 0.084 200.952 ;
  END pix_in_data[2]
  PIN pix_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 211.968 0.084 211.992 ;
  END pix_in_data[30]
  PIN pix_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 211.872 0.084 211.896 ;
  END pix_in_data[31]
  PIN pix_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 212.16 0.084 212.184 ;
  END pix_in_data[32]
  PIN pix_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 212.448 0.084 212.472 ;
  END pix_in_data[33]
  PIN pix_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 212.352 0.084 212.376 ;
  END pix_in_data[34]
  PIN pix_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 212.544 0.084 212.568 ;
  END pix_in_data[35]
  PIN pix_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 212.256 0.084 212.28 ;
  END pix_in_data[36]
  PIN pix_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 212.832 0.084 212.856 ;
  END pix_in_data[37]
  PIN pix_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 212.928 0.084 212.952 ;
  END pix_in_data[38]
  PIN pix_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.024 0.084 213.048 ;
  END pix_in_data[39]
  PIN pix_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 204 0.084 204.024 ;
  END pix_in_data[3]
  PIN pix_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.12 0.084 213.144 ;
  END pix_in_data[40]
  PIN pix_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.408 0.084 213.432 ;
  END pix_in_data[41]
  PIN pix_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.504 0.084 213.528 ;
  END pix_in_data[42]
  PIN pix_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.6 0.084 213.624 ;
  END pix_in_data[43]
  PIN pix_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.696 0.084 213.72 ;
  END pix_in_data[44]
  PIN pix_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.792 0.084 213.816 ;
  END pix_in_data[45]
  PIN pix_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.888 0.084 213.912 ;
  END pix_in_data[46]
  PIN pix_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.984 0.084 214.008 ;
  END pix_in_data[47]
  PIN pix_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 202.56 0.084 202.584 ;
  END pix_in_data[4]
  PIN pix_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 203.712 0.084 203.736 ;
  END pix_in_data[5]
  PIN pix_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 206.112 0.084 206.136 ;
  END pix_in_data[6]
  PIN pix_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 206.208 0.084 206.232 ;
  END pix_in_data[7]
  PIN pix_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 205.056 0.084 205.08 ;
  END pix_in_data[8]
  PIN pix_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 207.744 0.084 207.768 ;
  END pix_in_data[9]
  PIN pix_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.312 0.084 213.336 ;
  END pix_in_frame
  PIN pix_in_line
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 212.736 0.084 212.76 ;
  END pix_in_line
  PIN pix_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  0 213.216 0.084 213.24 ;
  END pix_in_valid
  PIN pix_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 207.552 337.932 207.576 ;
  END pix_out_data[0]
  PIN pix_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 208.992 337.932 209.016 ;
  END pix_out_data[10]
  PIN pix_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 209.184 337.932 209.208 ;
  END pix_out_data[11]
  PIN pix_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 209.376 337.932 209.4 ;
  END pix_out_data[12]
  PIN pix_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 209.28 337.932 209.304 ;
  END pix_out_data[13]
  PIN pix_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 209.472 337.932 209.496 ;
  END pix_out_data[14]
  PIN pix_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 209.568 337.932 209.592 ;
  END pix_out_data[15]
  PIN pix_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 209.952 337.932 209.976 ;
  END pix_out_data[16]
  PIN pix_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 210.144 337.932 210.168 ;
  END pix_out_data[17]
  PIN pix_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 210.336 337.932 210.36 ;
  END pix_out_data[18]
  PIN pix_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 210.24 337.932 210.264 ;
  END pix_out_data[19]
  PIN pix_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 207.84 337.932 207.864 ;
  END pix_out_data[1]
  PIN pix_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 210.432 337.932 210.456 ;
  END pix_out_data[20]
  PIN pix_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 210.72 337.932 210.744 ;
  END pix_out_data[21]
  PIN pix_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 210.624 337.932 210.648 ;
  END pix_out_data[22]
  PIN pix_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 211.008 337.932 211.032 ;
  END pix_out_data[23]
  PIN pix_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 211.296 337.932 211.32 ;
  END pix_out_data[24]
  PIN pix_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 211.392 337.932 211.416 ;
  END pix_out_data[25]
  PIN pix_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 211.584 337.932 211.608 ;
  END pix_out_data[26]
  PIN pix_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 211.488 337.932 211.512 ;
  END pix_out_data[27]
  PIN pix_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 211.68 337.932 211.704 ;
  END pix_out_data[28]
  PIN pix_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 211.872 337.932 211.896 ;
  END pix_out_data[29]
  PIN pix_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 207.744 337.932 207.768 ;
  END pix_out_data[2]
  PIN pix_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 212.256 337.932 212.28 ;
  END pix_out_data[30]
  PIN pix_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 212.16 337.932 212.184 ;
  END pix_out_data[31]
  PIN pix_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 212.448 337.932 212.472 ;
  END pix_out_data[32]
  PIN pix_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 212.64 337.932 212.664 ;
  END pix_out_data[33]
  PIN pix_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 212.544 337.932 212.568 ;
  END pix_out_data[34]
  PIN pix_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 212.736 337.932 212.76 ;
  END pix_out_data[35]
  PIN pix_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 212.832 337.932 212.856 ;
  END pix_out_data[36]
  PIN pix_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 213.12 337.932 213.144 ;
  END pix_out_data[37]
  PIN pix_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 213.504 337.932 213.528 ;
  END pix_out_data[38]
  PIN pix_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 213.696 337.932 213.72 ;
  END pix_out_data[39]
  PIN pix_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 208.128 337.932 208.152 ;
  END pix_out_data[3]
  PIN pix_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 214.176 337.932 214.2 ;
  END pix_out_data[40]
  PIN pix_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 213.984 337.932 214.008 ;
  END pix_out_data[41]
  PIN pix_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 214.272 337.932 214.296 ;
  END pix_out_data[42]
  PIN pix_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 213.888 337.932 213.912 ;
  END pix_out_data[43]
  PIN pix_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 214.08 337.932 214.104 ;
  END pix_out_data[44]
  PIN pix_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 214.368 337.932 214.392 ;
  END pix_out_data[45]
  PIN pix_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 214.464 337.932 214.488 ;
  END pix_out_data[46]
  PIN pix_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 214.56 337.932 214.584 ;
  END pix_out_data[47]
  PIN pix_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 208.032 337.932 208.056 ;
  END pix_out_data[4]
  PIN pix_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 207.936 337.932 207.96 ;
  END pix_out_data[5]
  PIN pix_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 208.32 337.932 208.344 ;
  END pix_out_data[6]
  PIN pix_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 208.512 337.932 208.536 ;
  END pix_out_data[7]
  PIN pix_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 208.224 337.932 208.248 ;
  END pix_out_data[8]
  PIN pix_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 208.8 337.932 208.824 ;
  END pix_out_data[9]
  PIN pix_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 213.216 337.932 213.24 ;
  END pix_out_frame
  PIN pix_out_line
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 213.312 337.932 213.336 ;
  END pix_out_line
  PIN pix_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M4 ;
    RECT  337.848 213.408 337.932 213.432 ;
  END pix_out_valid
  PIN reg_in_address[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  148.32 0 148.344 0.084 ;
  END reg_in_address[0]
  PIN reg_in_address[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  224.352 0 224.376 0.084 ;
  END reg_in_address[1]
  PIN reg_in_address[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  224.448 0 224.472 0.084 ;
  END reg_in_address[2]
  PIN reg_in_address[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  224.544 0 224.568 0.084 ;
  END reg_in_address[3]
  PIN reg_in_address[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  224.64 0 224.664 0.084 ;
  END reg_in_address[4]
  PIN reg_in_address[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  245.184 0 245.208 0.084 ;
  END reg_in_address[5]
  PIN reg_in_address[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  245.28 0 245.304 0.084 ;
  END reg_in_address[6]
  PIN reg_in_address[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  245.376 0 245.4 0.084 ;
  END reg_in_address[7]
  PIN reg_in_column[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  245.472 0 245.496 0.084 ;
  END reg_in_column[0]
  PIN reg_in_column[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  245.568 0 245.592 0.084 ;
  END reg_in_column[1]
  PIN reg_in_column[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  245.664 0 245.688 0.084 ;
  END reg_in_column[2]
  PIN reg_in_column[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  169.152 0 169.176 0.084 ;
  END reg_in_column[3]
  PIN reg_in_column[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  169.056 0 169.08 0.084 ;
  END reg_in_column[4]
  PIN reg_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  148.224 0 148.248 0.084 ;
  END reg_in_data[0]
  PIN reg_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  148.128 0 148.152 0.084 ;
  END reg_in_data[10]
  PIN reg_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  148.032 0 148.056 0.084 ;
  END reg_in_data[11]
  PIN reg_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.936 0 147.96 0.084 ;
  END reg_in_data[12]
  PIN reg_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.84 0 147.864 0.084 ;
  END reg_in_data[13]
  PIN reg_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.744 0 147.768 0.084 ;
  END reg_in_data[14]
  PIN reg_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.648 0 147.672 0.084 ;
  END reg_in_data[15]
  PIN reg_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.552 0 147.576 0.084 ;
  END reg_in_data[16]
  PIN reg_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.456 0 147.48 0.084 ;
  END reg_in_data[17]
  PIN reg_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.36 0 147.384 0.084 ;
  END reg_in_data[18]
  PIN reg_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.264 0 147.288 0.084 ;
  END reg_in_data[19]
  PIN reg_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.168 0 147.192 0.084 ;
  END reg_in_data[1]
  PIN reg_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  147.072 0 147.096 0.084 ;
  END reg_in_data[20]
  PIN reg_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.976 0 147 0.084 ;
  END reg_in_data[21]
  PIN reg_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  145.344 0 145.368 0.084 ;
  END reg_in_data[22]
  PIN reg_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  145.44 0 145.464 0.084 ;
  END reg_in_data[23]
  PIN reg_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  145.536 0 145.56 0.084 ;
  END reg_in_data[24]
  PIN reg_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  145.632 0 145.656 0.084 ;
  END reg_in_data[25]
  PIN reg_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  168.864 0 168.888 0.084 ;
  END reg_in_data[26]
  PIN reg_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  168.96 0 168.984 0.084 ;
  END reg_in_data[27]
  PIN reg_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  145.728 0 145.752 0.084 ;
  END reg_in_data[28]
  PIN reg_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  168.768 0 168.792 0.084 ;
  END reg_in_data[29]
  PIN reg_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  145.92 0 145.944 0.084 ;
  END reg_in_data[2]
  PIN reg_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.016 0 146.04 0.084 ;
  END reg_in_data[30]
  PIN reg_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.112 0 146.136 0.084 ;
  END reg_in_data[31]
  PIN reg_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.208 0 146.232 0.084 ;
  END reg_in_data[3]
  PIN reg_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.304 0 146.328 0.084 ;
  END reg_in_data[4]
  PIN reg_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.4 0 146.424 0.084 ;
  END reg_in_data[5]
  PIN reg_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.496 0 146.52 0.084 ;
  END reg_in_data[6]
  PIN reg_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.592 0 146.616 0.084 ;
  END reg_in_data[7]
  PIN reg_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.688 0 146.712 0.084 ;
  END reg_in_data[8]
  PIN reg_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.784 0 146.808 0.084 ;
  END reg_in_data[9]
  PIN reg_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  245.76 0 245.784 0.084 ;
  END reg_in_valid
  PIN reg_in_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  245.856 0 245.88 0.084 ;
  END reg_in_write
  PIN reg_out_address[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  146.88 0 146.904 0.084 ;
  END reg_out_address[0]
  PIN reg_out_address[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  224.736 0 224.76 0.084 ;
  END reg_out_address[1]
  PIN reg_out_address[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  245.952 0 245.976 0.084 ;
  END reg_out_address[2]
  PIN reg_out_address[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.048 0 246.072 0.084 ;
  END reg_out_address[3]
  PIN reg_out_address[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.144 0 246.168 0.084 ;
  END reg_out_address[4]
  PIN reg_out_address[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.24 0 246.264 0.084 ;
  END reg_out_address[5]
  PIN reg_out_address[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.336 0 246.36 0.084 ;
  END reg_out_address[6]
  PIN reg_out_address[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.432 0 246.456 0.084 ;
  END reg_out_address[7]
  PIN reg_out_column[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.528 0 246.552 0.084 ;
  END reg_out_column[0]
  PIN reg_out_column[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.624 0 246.648 0.084 ;
  END reg_out_column[1]
  PIN reg_out_column[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.72 0 246.744 0.084 ;
  END reg_out_column[2]
  PIN reg_out_column[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  204 0 204.024 0.084 ;
  END reg_out_column[3]
  PIN reg_out_column[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.816 0 246.84 0.084 ;
  END reg_out_column[4]
  PIN reg_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  246.912 0 246.936 0.084 ;
  END reg_out_data[0]
  PIN reg_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.008 0 247.032 0.084 ;
  END reg_out_data[10]
  PIN reg_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.104 0 247.128 0.084 ;
  END reg_out_data[11]
  PIN reg_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.2 0 247.224 0.084 ;
  END reg_out_data[12]
  PIN reg_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.296 0 247.32 0.084 ;
  END reg_out_data[13]
  PIN reg_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.392 0 247.416 0.084 ;
  END reg_out_data[14]
  PIN reg_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.488 0 247.512 0.084 ;
  END reg_out_data[15]
  PIN reg_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.584 0 247.608 0.084 ;
  END reg_out_data[16]
  PIN reg_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.68 0 247.704 0.084 ;
  END reg_out_data[17]
  PIN reg_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.776 0 247.8 0.084 ;
  END reg_out_data[18]
  PIN reg_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.872 0 247.896 0.084 ;
  END reg_out_data[19]
  PIN reg_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  247.968 0 247.992 0.084 ;
  END reg_out_data[1]
  PIN reg_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.064 0 248.088 0.084 ;
  END reg_out_data[20]
  PIN reg_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.16 0 248.184 0.084 ;
  END reg_out_data[21]
  PIN reg_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.256 0 248.28 0.084 ;
  END reg_out_data[22]
  PIN reg_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.352 0 248.376 0.084 ;
  END reg_out_data[23]
  PIN reg_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.448 0 248.472 0.084 ;
  END reg_out_data[24]
  PIN reg_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.544 0 248.568 0.084 ;
  END reg_out_data[25]
  PIN reg_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.64 0 248.664 0.084 ;
  END reg_out_data[26]
  PIN reg_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.736 0 248.76 0.084 ;
  END reg_out_data[27]
  PIN reg_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.832 0 248.856 0.084 ;
  END reg_out_data[28]
  PIN reg_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  248.928 0 248.952 0.084 ;
  END reg_out_data[29]
  PIN reg_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.024 0 249.048 0.084 ;
  END reg_out_data[2]
  PIN reg_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.12 0 249.144 0.084 ;
  END reg_out_data[30]
  PIN reg_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.216 0 249.24 0.084 ;
  END reg_out_data[31]
  PIN reg_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.312 0 249.336 0.084 ;
  END reg_out_data[3]
  PIN reg_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.408 0 249.432 0.084 ;
  END reg_out_data[4]
  PIN reg_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.504 0 249.528 0.084 ;
  END reg_out_data[5]
  PIN reg_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.6 0 249.624 0.084 ;
  END reg_out_data[6]
  PIN reg_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.696 0 249.72 0.084 ;
  END reg_out_data[7]
  PIN reg_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.792 0 249.816 0.084 ;
  END reg_out_data[8]
  PIN reg_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.888 0 249.912 0.084 ;
  END reg_out_data[9]
  PIN reg_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  249.984 0 250.008 0.084 ;
  END reg_out_valid
  PIN reg_out_write
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  250.08 0 250.104 0.084 ;
  END reg_out_write
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  144.288 0 144.312 0.084 ;
  END ring_clk
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  250.176 0 250.2 0.084 ;
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  141.024 0 141.048 0.084 ;
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  144.576 0 144.6 0.084 ;
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  250.272 0 250.296 0.084 ;
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  2.208 0 2.232 0.084 ;
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  2.304 0 2.328 0.084 ;
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  314.208 0 314.232 0.084 ;
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  314.304 0 314.328 0.084 ;
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  314.4 0 314.424 0.084 ;
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  314.496 0 314.52 0.084 ;
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  314.592 0 314.616 0.084 ;
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  314.688 0 314.712 0.084 ;
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  314.784 0 314.808 0.084 ;
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  314.88 0 314.904 0.084 ;
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  314.976 0 315 0.084 ;
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  315.072 0 315.096 0.084 ;
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  315.168 0 315.192 0.084 ;
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  335.52 0 335.544 0.084 ;
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  335.616 0 335.64 0.084 ;
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  335.712 0 335.736 0.084 ;
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  144.384 0 144.408 0.084 ;
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  309.312 0 309.336 0.084 ;
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  309.696 0 309.72 0.084 ;
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  309.984 0 310.008 0.084 ;
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  309.504 0 309.528 0.084 ;
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  310.944 0 310.968 0.084 ;
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  311.424 0 311.448 0.084 ;
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  311.616 0 311.64 0.084 ;
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  310.272 0 310.296 0.084 ;
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  311.232 0 311.256 0.084 ;
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  311.808 0 311.832 0.084 ;
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  311.904 0 311.928 0.084 ;
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  311.52 0 311.544 0.084 ;
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  310.56 0 310.584 0.084 ;
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  312 0 312.024 0.084 ;
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  311.328 0 311.352 0.084 ;
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  311.712 0 311.736 0.084 ;
  END scan_out[9]
  PIN tile_column[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  253.632 0 253.656 0.084 ;
  END tile_column[0]
  PIN tile_column[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  250.464 0 250.488 0.084 ;
  END tile_column[1]
  PIN tile_column[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  253.536 0 253.56 0.084 ;
  END tile_column[2]
  PIN tile_column[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  250.368 0 250.392 0.084 ;
  END tile_column[3]
  PIN tile_column[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    LAYER M5 ;
    RECT  253.44 0 253.464 0.084 ;
  END tile_column[4]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    LAYER M9 ;
    RECT  328.96 2.151 330.56 447.129 ;
    RECT  320.56 2.151 322.16 447.129 ;
    RECT  312.16 2.151 313.76 447.129 ;
    RECT  303.76 2.151 305.36 447.129 ;
    RECT  295.36 2.151 296.96 447.129 ;
    RECT  286.96 2.151 288.56 447.129 ;
    RECT  278.56 2.151 280.16 447.129 ;
    RECT  270.16 2.151 271.76 447.129 ;
    RECT  261.76 2.151 263.36 447.129 ;
    RECT  253.36 2.151 254.96 447.129 ;
    RECT  244.96 2.151 246.56 447.129 ;
    RECT  236.56 2.151 238.16 447.129 ;
    RECT  228.16 2.151 229.76 447.129 ;
    RECT  219.76 2.151 221.36 447.129 ;
    RECT  211.36 2.151 212.96 447.129 ;
    RECT  202.96 2.151 204.56 447.129 ;
    RECT  194.56 2.151 196.16 447.129 ;
    RECT  186.16 2.151 187.76 447.129 ;
    RECT  177.76 2.151 179.36 447.129 ;
    RECT  169.36 2.151 170.96 447.129 ;
    RECT  160.96 2.151 162.56 447.129 ;
    RECT  152.56 2.151 154.16 447.129 ;
    RECT  144.16 2.151 145.76 447.129 ;
    RECT  135.76 2.151 137.36 447.129 ;
    RECT  127.36 2.151 128.96 447.129 ;
    RECT  118.96 2.151 120.56 447.129 ;
    RECT  110.56 2.151 112.16 447.129 ;
    RECT  102.16 2.151 103.76 447.129 ;
    RECT  93.76 2.151 95.36 447.129 ;
    RECT  85.36 2.151 86.96 447.129 ;
    RECT  76.96 2.151 78.56 447.129 ;
    RECT  68.56 2.151 70.16 447.129 ;
    RECT  60.16 2.151 61.76 447.129 ;
    RECT  51.76 2.151 53.36 447.129 ;
    RECT  43.36 2.151 44.96 447.129 ;
    RECT  34.96 2.151 36.56 447.129 ;
    RECT  26.56 2.151 28.16 447.129 ;
    RECT  18.16 2.151 19.76 447.129 ;
    RECT  9.76 2.151 11.36 447.129 ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    LAYER M9 ;
    RECT  333.16 2.151 334.76 447.129 ;
    RECT  324.76 2.151 326.36 447.129 ;
    RECT  316.36 2.151 317.96 447.129 ;
    RECT  307.96 2.151 309.56 447.129 ;
    RECT  299.56 2.151 301.16 447.129 ;
    RECT  291.16 2.151 292.76 447.129 ;
    RECT  282.76 2.151 284.36 447.129 ;
    RECT  274.36 2.151 275.96 447.129 ;
    RECT  265.96 2.151 267.56 447.129 ;
    RECT  257.56 2.151 259.16 447.129 ;
    RECT  249.16 2.151 250.76 447.129 ;
    RECT  240.76 2.151 242.36 447.129 ;
    RECT  232.36 2.151 233.96 447.129 ;
    RECT  223.96 2.151 225.56 447.129 ;
    RECT  215.56 2.151 217.16 447.129 ;
    RECT  207.16 2.151 208.76 447.129 ;
    RECT  198.76 2.151 200.36 447.129 ;
    RECT  190.36 2.151 191.96 447.129 ;
    RECT  181.96 2.151 183.56 447.129 ;
    RECT  173.56 2.151 175.16 447.129 ;
    RECT  165.16 2.151 166.76 447.129 ;
    RECT  156.76 2.151 158.36 447.129 ;
    RECT  148.36 2.151 149.96 447.129 ;
    RECT  139.96 2.151 141.56 447.129 ;
    RECT  131.56 2.151 133.16 447.129 ;
    RECT  123.16 2.151 124.76 447.129 ;
    RECT  114.76 2.151 116.36 447.129 ;
    RECT  106.36 2.151 107.96 447.129 ;
    RECT  97.96 2.151 99.56 447.129 ;
    RECT  89.56 2.151 91.16 447.129 ;
    RECT  81.16 2.151 82.76 447.129 ;
    RECT  72.76 2.151 74.36 447.129 ;
    RECT  64.36 2.151 65.96 447.129 ;
    RECT  55.96 2.151 57.56 447.129 ;
    RECT  47.56 2.151 49.16 447.129 ;
    RECT  39.16 2.151 40.76 447.129 ;
    RECT  30.76 2.151 32.36 447.129 ;
    RECT  22.36 2.151 23.96 447.129 ;
    RECT  13.96 2.151 15.56 447.129 ;
    RECT  5.56 2.151 7.16 447.129 ;
  END VSS
END tiree_frc
