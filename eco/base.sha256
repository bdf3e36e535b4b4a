4446ab1b7995227cb76e405f553fce70ad110002ecb06a49c37a941d2c8b092a  a_def
e8a9c9329b52fdfbbd8b642b72bdef4ccf17277a50f25eca6d18c090000d7869  a_gds
4446ab1b7995227cb76e405f553fce70ad110002ecb06a49c37a941d2c8b092a  b_def
e8a9c9329b52fdfbbd8b642b72bdef4ccf17277a50f25eca6d18c090000d7869  b_gds
