5ad5fd2780d5083acfedf568060179488265630572198be25c5719e87c504a47  niu_part/final.odb
209c2e10d9f7e118d8016110b288f216d75d200c396f45ac646ba1efbd05c435  niu/final.odb
