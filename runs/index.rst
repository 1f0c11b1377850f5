Runs
====

Each layout run that decided something has a record here, including failed
ones.
The table lists the stage each run reached and its main figures (slack in ps
at the slow corner, cell area in um2 without taps).

.. csv-table::
   :file: runs.csv
   :header-rows: 1

.. toctree::
   :glob:

   *
