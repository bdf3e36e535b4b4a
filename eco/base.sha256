6a3e2b2d34887d5f73a193a21563350e0f46dff056bfeae876ac9fd9defc8fbf  a_def
815cdef021e636c009cf62a08660874ac67192ac4bae85e652cfa481bf5fd80e  a_gds
a8b40362695bec87b788830cfbf5cd10b27942c3528b59ceb8cb339be77b51ae  b_def
38c4dbaaa690945a0674e225eee2e1087616cbd6330909e676ec2fc605844a83  b_gds
