VERSION 5.8 ;
DESIGN spm_top ;
END DESIGN
