VERSION 5.8 ;

MACRO block_case
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
END block_case

MACRO cell_case
  CLASS CORE ;
  SIZE 1 BY 1 ;
END cell_case

END LIBRARY
