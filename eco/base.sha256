f9b4edba60c343ba942039ccd8c589df171573d9e878bcfdfd5f1653a0cc1d2f  a_def
63f278136dfa4a04be5caa9bfc8215b75cc66b332f79b976cae86f531de31fe1  a_gds
f9b4edba60c343ba942039ccd8c589df171573d9e878bcfdfd5f1653a0cc1d2f  b_def
63f278136dfa4a04be5caa9bfc8215b75cc66b332f79b976cae86f531de31fe1  b_gds
