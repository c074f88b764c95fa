5610431bc8c2ce02e71049ed7a67221c  6_final.odb
