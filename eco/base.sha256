a3f3046bef9fede030e8cf5ff5a4ee47459e389565456cce78450795fb60a5c7  a_def
57722ea5b5d958a4f4c340e3530230f7c0d4d24eda38ad480dc24365e7283af0  a_gds
a3f3046bef9fede030e8cf5ff5a4ee47459e389565456cce78450795fb60a5c7  b_def
57722ea5b5d958a4f4c340e3530230f7c0d4d24eda38ad480dc24365e7283af0  b_gds
