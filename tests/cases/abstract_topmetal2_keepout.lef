    # An obstruction on TopMetal2 inside the north-east keep-out
    LAYER TopMetal2 ;
     RECT  1700.000 2650.000 1800.000 2750.000 ;
