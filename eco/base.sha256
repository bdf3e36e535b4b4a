05e8897b283262efe2552b9fe9d304c5a9447aabe95cbda11ed14fdebec4e06b  a_def
85544b6dc5d4584bd2b02a336991435b3b26d0517dbf338d477f0fca842ee766  a_gds
05e8897b283262efe2552b9fe9d304c5a9447aabe95cbda11ed14fdebec4e06b  b_def
85544b6dc5d4584bd2b02a336991435b3b26d0517dbf338d477f0fca842ee766  b_gds
