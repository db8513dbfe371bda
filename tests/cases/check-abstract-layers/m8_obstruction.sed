# An M8 rectangle added to the abstract's obstructions
/^ *OBS *$/a\
    LAYER M8 ;\
     RECT  0 0 2 1 ;
