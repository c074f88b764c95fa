9b518272b470b940fa2fc5c6a91a27cf  6_final.def
