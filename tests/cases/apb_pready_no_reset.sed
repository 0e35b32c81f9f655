# APB target without a reset of pready

# Delete the first assignment of 0 to apb_pready, which is the one in the reset branch
0,/apb_pready <= 1'b0;/{/apb_pready <= 1'b0;/d;}
