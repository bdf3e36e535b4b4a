88f76e7c5a3c517a0a8fe32798c106f419a10dcab21aeb1df4036ba85032cb8f  a_def
dc43e9d3176566b2e438699d660bf307b329a49e7ac438a2d531916a35103451  a_gds
49497702b39d6d5b7047e020f915f2933fd76ffe3003d18f2cbf701026e0a6fa  b_def
8722b3b41ad0eb6c4d0e37d8dbd06d84e81a0a334d0767bd8d6642c6a357d3ba  b_gds
