426be754fec3b82725f4582d30a74b9583782a3194ebc4a367a2ca5d388fb7f3  a_def
c8ec6a52056b3a966745544810831dfc18c5753eeaf9a8c90fd1000269366352  a_gds
37d26cef5a1580315373992dad578e17f6d6ceecaff8e5feb3b2ad7266a9cb33  b_def
7ab9505bf80337874f28592aa52e2f6b68a65dd3f374b1acc48d167a38064a4e  b_gds
