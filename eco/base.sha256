a76e995373fc8dbebda11b89597140794fc549fe03b06e5ec5eda3dc013c2ecc  a_def
989105a55d1b45ae4f08b9db58add1e8341079ef353c1db8880312e0914a4840  a_gds
0adcd4cb0261f431d2a827901bfc2d2663268f199f6864a8a78fc54ad9b257e4  b_def
a32fb314084266daea0338423b49b46f9c4721796697063f47e454bbeaee8943  b_gds
