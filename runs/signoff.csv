name,figure,value
ilkrx,cell_area_um2,17528
ilkrx,core_area_um2,48206.5
ilkrx,die_area_um2,50130.3
ilkrx,synth_cells,98160
